import math
import os
import sys

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import arith  # noqa: E402
from model import engine  # noqa: E402
from model import gen_len_rom  # noqa: E402
from model import placement  # noqa: E402

SQNR_FLOOR = 60.0


def sqnr(x_re, x_im):
    points = len(x_re)
    y_re, y_im, exponent = arith.idft(x_re, x_im)
    reference = np.fft.ifft(x_re + 1j * x_im) * points
    result = (y_re + 1j * y_im) * 2.0 ** exponent
    noise = np.sum(np.abs(reference - result) ** 2)
    if noise == 0:
        return math.inf
    return 10 * math.log10(np.sum(np.abs(reference) ** 2) / noise)


def test_legal_lengths():
    assert len(arith.LEGAL_LENS) == 53
    assert arith.LEGAL_LENS[-1] == 270
    assert max(len(arith.radices(3 * n)) for n in arith.LEGAL_LENS) == 6


@pytest.mark.parametrize('length', arith.LEGAL_LENS)
def test_random_full_scale(length):
    rng = np.random.default_rng(1000 + length)
    points = 12 * length
    x_re = rng.integers(-32768, 32768, points)
    x_im = rng.integers(-32768, 32768, points)
    value = sqnr(x_re, x_im)
    print('len %d sqnr %.2f dB' % (length, value))
    assert value >= SQNR_FLOOR


@pytest.mark.parametrize('length', arith.LEGAL_LENS)
def test_full_scale_dc_and_tone(length):
    points = 12 * length
    for level in (32767, -32768):
        x = np.full(points, level, dtype=np.int64)
        assert sqnr(x, x) >= SQNR_FLOOR
    for frequency in (1, points // 3 + 1, points - 1):
        angle = 2 * np.pi * frequency * np.arange(points) / points
        x_re = np.round(32767 * np.cos(angle)).astype(np.int64)
        x_im = np.round(32767 * np.sin(angle)).astype(np.int64)
        assert sqnr(x_re, x_im) >= SQNR_FLOOR


@pytest.mark.parametrize('radix', [2, 3, 4, 5])
def test_butterfly_against_dft(radix):
    rng = np.random.default_rng(radix)
    count = 4 if radix == 2 else radix
    limit = arith.PEAK_LIMIT[radix]
    x = [(rng.integers(-limit + 1, limit, 5000), rng.integers(-limit + 1, limit, 5000)) for _ in range(count)]
    y = arith.bfly(radix, x)
    size = 2 if radix == 2 else radix
    groups = [(0, 1), (2, 3)] if radix == 2 else [tuple(range(radix))]
    for group in groups:
        for k in range(size):
            exact = sum((x[j][0] + 1j * x[j][1]) * np.exp(2j * np.pi * n * k / size) for n, j in enumerate(group))
            got = y[group[k]][0] + 1j * y[group[k]][1]
            if radix in (2, 4):
                assert np.all(got == np.round(exact.real) + 1j * np.round(exact.imag))
            else:
                assert np.max(np.abs(got - exact)) < 1.5
                assert np.sqrt(np.mean(np.abs(got - exact) ** 2)) < 0.5


def test_twiddle_accuracy():
    phase = np.arange(0, 1 << 32, 4093 * 1031, dtype=np.int64)
    for power, tw in enumerate(arith.twiddles(phase, 5), start=1):
        exact = np.exp(2j * np.pi * phase * power / 2 ** 32) * 65536
        assert np.max(np.abs(tw[0] + 1j * tw[1] - exact)) < 1.0 + 1.5 * (power - 1)
        assert np.max(np.abs(tw[0])) < 1 << 17 and np.max(np.abs(tw[1])) < 1 << 17


def test_table_format():
    assert arith.TABLE[0] == 0x0000000040000000
    assert arith.TABLE[128] == (round(2 ** 30 * math.sqrt(0.5)) << 32) | round(2 ** 30 * math.sqrt(0.5))
    assert all(0 <= entry < 1 << 64 for entry in arith.TABLE)


def test_lane_identity():
    x = (np.array([32767, -32768, 12345]), np.array([-32768, 32767, -1]))
    assert all(np.array_equal(a, b) for a, b in zip(arith.lane(x, (65536, 0)), x))


def test_shift_rule():
    assert arith.bfp_shift(4630, 5) == 0
    assert arith.bfp_shift(4631, 5) == 1
    assert arith.bfp_shift(32768, 5) == 3
    assert arith.bfp_shift(32768, 'drain') == 3
    assert arith.bfp_shift(16381, 'drain') == 1
    assert arith.bfp_shift(16383, 'drain') == 2


@pytest.mark.parametrize('length', arith.LEGAL_LENS)
def test_placement(length):
    found = placement.search(length)
    assert found is not None
    assert placement.check(length, *found) == []


def test_placement_check_can_fail():
    assert placement.check(256, 0, 0)
    assert placement.check(270, 0, 0)


def test_len_rom_up_to_date():
    with open(os.path.join(ROOT, 'rtl', 'len_rom.sv')) as handle:
        assert handle.read() == gen_len_rom.render()


def test_stream_headers():
    good = engine.encode(1, 300 % 512, 0, 1)
    bad_length = engine.encode(2, 5, 0, 7)
    bad_start = engine.encode(3, 6, 270, 4)
    words = [good | 0x5, bad_length, bad_start, good]
    beats = [0x7FFF7FFF_7FFF7FFF_7FFF7FFF_7FFF7FFF] * 3 + [0] * 21 + [0] * 12 + [1] * 3
    out = engine.stream(words, beats)
    assert [flags for flags, _ in out] == [1, 0, 0, 2, 3, 3, 1, 0, 0, 2]
    assert out[0][1] & 0xFFFFFFFF == good
    assert out[4][1] == bad_length | (1 << 40)
    assert out[5][1] == bad_start | (1 << 40)
    exponent = (out[0][1] >> 32) & 0xFF
    first = out[1][1] & 0xFFFFFFFF
    assert engine.signed16(first) * 2 ** exponent == pytest.approx(12 * 32767, rel=1e-3)
    assert engine.signed16(first >> 16) * 2 ** exponent == pytest.approx(12 * 32767, rel=1e-3)
    with pytest.raises(AssertionError):
        engine.stream(words, beats[:-1])


def test_transform_cycles():
    from model import cycles
    assert cycles.transform_cycles() <= 7600


def test_symbol_cycles_worst_mix():
    from model import cycles
    for lanes, mix in cycles.WORST_MIXES.items():
        assert sum(sum(carrier) for carrier in mix) == 4 * 273
        assert cycles.symbol_cycles(mix, lanes) <= 39400


# workload run of the bench at two, three and four lanes (run record cycles-1)
BENCH_WORKLOAD = {
    2: {'lone3240': 7449, 'lone3072': 8115, 'symbol_worst': 29600, 'symbol_worst3': 30140, 'symbol_worst2': 34540},
    3: {'lone3240': 7449, 'lone3072': 5043, 'symbol_worst': 29600, 'symbol_worst3': 30140, 'symbol_worst2': 22252},
    4: {'lone3240': 6801, 'lone3072': 5043, 'symbol_worst': 29600, 'symbol_worst3': 28844, 'symbol_worst2': 22252},
}


def lone_batch(lengths, lanes):
    from model import cycles
    batch = cycles.Batch(0)
    batch.partner = 1
    batch.users = [cycles.Allocation(length, lanes=lanes) for length in lengths]
    return batch


@pytest.mark.parametrize('length, gap', [(270, 32), (256, 32), (16, 28), (2, 28)])
def test_lone_user_waits_for_its_result(length, gap):
    from model import cycles
    batch = lone_batch([length], 4)
    stages = batch.users[0].stage_cycles
    first = cycles.window_start(100 + cycles.PICK_TO_PUSH + cycles.PUSH_TO_START + len(stages))
    expected = first + sum(stages) + gap * (len(stages) - 1) + cycles.END_TO_DONE
    assert cycles.compute_batch(batch, 100) == expected


def test_second_user_fills_the_turnaround():
    from model import cycles
    batch = lone_batch([270, 270], 4)
    stages = batch.users[0].stage_cycles
    first = cycles.window_start(100 + cycles.PICK_TO_PUSH + cycles.PUSH_TO_START + len(stages))
    assert cycles.compute_batch(batch, 100) == first + 2 * sum(stages) + cycles.END_TO_DONE


def test_model_follows_the_bench():
    # within three windows, since the window phase at the first pick of each batch is not modelled
    from model import cycles
    mixes = {'symbol_worst': cycles.SYMBOL_WORST, 'symbol_worst3': cycles.SYMBOL_WORST3,
             'symbol_worst2': cycles.SYMBOL_WORST2}
    for lanes, figures in BENCH_WORKLOAD.items():
        model = {'lone3240': cycles.transform_cycles(270, lanes), 'lone3072': cycles.transform_cycles(256, lanes)}
        model.update((name, cycles.symbol_cycles(mix, lanes)) for name, mix in mixes.items())
        for name, bench in figures.items():
            assert abs(model[name] - bench) <= 12, (lanes, name, model[name], bench)


# the same run on the case root worst_mix_lanes34, whose three symbol cases hold the worst mix (run record cycles-2)
BENCH_WORST_MIX = {3: 30840, 4: 30840}


@pytest.mark.xfail(strict=True, reason='the bench runs 93 cycles under the model on the worst mix at three and four '
                                       'lanes (run cycles-2)')
def test_model_follows_the_bench_on_the_worst_mix():
    from model import cycles
    for lanes, bench in BENCH_WORST_MIX.items():
        model = cycles.symbol_cycles(cycles.WORST_MIXES[lanes], lanes)
        assert abs(model - bench) <= 12, (lanes, model, bench)


def test_worst_mix_root_holds_the_kept_mix():
    from model import cycles
    from model import gen_vectors
    root = os.path.join(ROOT, 'tests', 'cases', gen_vectors.WORST_MIX_ROOT)
    expected = gen_vectors.carrier_stream(cycles.WORST_MIX_THREE_AND_FOUR_LANES)
    assert cycles.WORST_MIXES[3] == cycles.WORST_MIXES[4] == cycles.WORST_MIX_THREE_AND_FOUR_LANES
    for name, seed in gen_vectors.SYMBOL_SEEDS:
        with open(os.path.join(root, name, 'desc.hex')) as handle:
            assert [int(word, 16) for word in handle.read().split()] == expected, name
    for name in ('lone3240', 'lone3072', 'twiddle_table.hex'):
        for part in (['desc.hex', 'smp.hex', 'out.hex'] if name.startswith('lone') else ['']):
            with open(os.path.join(root, name, part).rstrip('/'), 'rb') as handle:
                copy = handle.read()
            with open(os.path.join(ROOT, 'tests', 'cases', name, part).rstrip('/'), 'rb') as handle:
                assert copy == handle.read(), (name, part)


def test_l4_cases_finish():
    from model import cycles
    for name, (plain, stalled) in cycles.l4_cases().items():
        assert plain <= 39400, name
        assert stalled >= plain, name


def test_vectors_up_to_date():
    from model import gen_vectors
    for case in gen_vectors.build():
        folder = os.path.join(ROOT, 'tests', 'cases', case.name)
        with open(os.path.join(folder, 'out.hex')) as handle:
            expected = handle.read().split()
        got = ['%x%032x' % item for item in engine.stream(case.descriptors, case.beats)]
        assert got == expected, case.name
        with open(os.path.join(folder, 'smp.hex')) as handle:
            assert handle.read().split() == ['%032x' % beat for beat in case.beats], case.name


@pytest.mark.parametrize('length', [1, 2, 16, 20, 75, 270])
def test_stage_peaks_follow_the_model(length):
    from model import gen_vectors
    rng = np.random.default_rng(2000 + length)
    x_re, x_im = gen_vectors.random_samples(rng, length)
    trace = []
    arith.idft(x_re, x_im, trace=trace)
    peaks = gen_vectors.stage_peaks(x_re, x_im)
    assert [kind for kind, _ in peaks] == [entry[0] for entry in trace]
    assert [arith.bfp_shift(value, kind) for kind, value in peaks] == [entry[-1] for entry in trace]


def test_limit_edges():
    from model import gen_vectors
    assert gen_vectors.limit_edge(5, 0) == 4631
    assert gen_vectors.limit_edge(5, 2) == 18522
    assert gen_vectors.limit_edge('drain', 1) == 16383
    for kind in (2, 3, 4, 5, 'drain'):
        for shift in range(3):
            edge = gen_vectors.limit_edge(kind, shift)
            assert arith.bfp_shift(edge - 1, kind) == shift
            assert arith.bfp_shift(edge, kind) == shift + 1


def test_peak_limits_case():
    from model import gen_vectors
    case = gen_vectors.peak_limits_case()
    starts = np.cumsum([0] + [3 * engine.decode(word)['length'] for word in case.descriptors])
    sides = {}
    for number, position, kind, value in case.targets:
        beats = case.beats[starts[number]:starts[number + 1]]
        assert gen_vectors.stage_peaks(*engine.unpack_beats(beats))[position] == (kind, value)
        sides.setdefault((position, kind, arith.bfp_shift(value + 1, kind)), set()).add(arith.bfp_shift(value, kind))

    # both sides of each edge, the second stage's output for the drain, and the third shift of radix 5
    assert sum(len(found) == 2 for found in sides.values()) >= 20
    assert (2, 'drain', 1) in sides
    assert sides[(1, 5, 3)] == {2, 3}


@pytest.mark.parametrize('kind', range(4))
def test_illegal_descriptor_kinds(kind):
    from model import gen_vectors
    for number in range(12):
        word = gen_vectors.illegal_descriptor(number, kind)
        assert not engine.legal(word), (kind, number)
        assert (engine.decode(word)['length'] == 0) == (kind == 0)


def test_errors_cases():
    from model import gen_vectors
    cases = {case.name: case for case in gen_vectors.build() if case.name.startswith('errors_')}
    small = [word for word in cases['errors_small'].descriptors if not engine.legal(word)]
    assert len(small) == 3
    assert len({engine.decode(word)['length'] for word in small}) == 3

    # every kind of illegal descriptor, most of them without samples so that they count faster than the ring reads
    burst = [engine.decode(word) for word in cases['errors_burst'].descriptors if not engine.legal(word)]
    assert len(burst) == 1500
    assert sum(fields['length'] == 0 for fields in burst) > len(burst) // 2
    assert any(fields['length'] > 270 for fields in burst)
    assert any(0 < fields['length'] <= 270 and not arith.legal_len(fields['length']) for fields in burst)
    assert any(arith.legal_len(fields['length']) and fields['start'] + fields['length'] > 273 for fields in burst)
