import numpy as np

from model import arith

MASK16 = 0xFFFF
MAX_PRB = 273


def decode(word):
    return {
        'carrier': (word >> 30) & 0x3,
        'user': (word >> 21) & 0x1FF,
        'start': (word >> 12) & 0x1FF,
        'length': (word >> 3) & 0x1FF,
    }


def encode(carrier, user, start, length):
    return (carrier << 30) | (user << 21) | (start << 12) | (length << 3)


def legal(word):
    fields = decode(word)
    return arith.legal_len(fields['length']) and fields['start'] + fields['length'] <= MAX_PRB


def signed16(value):
    value &= MASK16
    return value - 0x10000 if value & 0x8000 else value


def unpack_beats(beats):
    x_re = []
    x_im = []
    for beat in beats:
        for slot in range(4):
            sample = (beat >> (32 * slot)) & 0xFFFFFFFF
            x_re.append(signed16(sample))
            x_im.append(signed16(sample >> 16))
    return np.array(x_re, dtype=np.int64), np.array(x_im, dtype=np.int64)


def pack_beats(y_re, y_im):
    beats = []
    for start in range(0, len(y_re), 4):
        beat = 0
        for slot in range(4):
            sample = (int(y_re[start + slot]) & MASK16) | ((int(y_im[start + slot]) & MASK16) << 16)
            beat |= sample << (32 * slot)
        beats.append(beat)
    return beats


def header(word, exponent, error):
    return (word & ~0x7 & 0xFFFFFFFF) | (exponent << 32) | (int(error) << 40)


def allocation(word, beats, table=arith.TABLE):
    # one allocation as output beats (flags, data), flags = {last, hdr}
    if not legal(word):
        return [(0b11, header(word, 0, True))]
    x_re, x_im = unpack_beats(beats)
    y_re, y_im, exponent = arith.idft(x_re, x_im, table)
    data = pack_beats(y_re, y_im)
    out = [(0b01, header(word, exponent, False))]
    out += [(0b00, value) for value in data[:-1]]
    out.append((0b10, data[-1]))
    return out


def stream(descriptors, beats, table=arith.TABLE):
    out = []
    position = 0
    for word in descriptors:
        count = 3 * decode(word)['length']
        taken = beats[position:position + count]
        assert len(taken) == count, 'sample stream too short'
        position += count
        out += allocation(word, taken, table)
    assert position == len(beats), 'sample stream too long'
    return out
