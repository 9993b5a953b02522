Arithmetic
==========

The engine computes y[n] = sum over k of x[k] exp(+j 2 pi n k / N) for an allocation of N = 12 len points and
returns y[n] / 2^E in 16-bit components, where E is the block exponent sent in the header. The Python model
(model/arith.py) is the bit-exact reference. Every operation below is on two's complement integers, and
"round" always means round half up: add half an LSB, then shift right arithmetically. Nothing saturates. The
model asserts that no stored or output component leaves the 16-bit range.

Decomposition
-------------

With N = 4M, sample x[4j+t] sits in word j, slot t. The four slots are transformed as four M-point DFTs in
lockstep by a Stockham decimation-in-frequency sequence over word indices, and a final radix-4 across the
slots in the drain gives natural order.

The radices of M are taken in the order 4, 5, 3, 2: as many radix-4 stages as the power of two allows, then
radix 5, then radix 3, and a single radix-2 stage last when the power of two is odd. M = 3 len has at most six
inner stages (M = 810 gives 5, 3, 3, 3, 3, 2).

A stage of radix r has stride s (the product of the earlier radices) and span m = M / (s r). For p < m and
q < s the vector butterfly reads a_k = word[q + s (p + k m)] for k < r and writes, slot by slot::

    word[q + s (r p + k)] = W^k sum_j a_j W_r^(j k),    W_r = exp(+j 2 pi / r)

The twiddle of slot t is W = W_N^((4p + t) s), W_N = exp(+j 2 pi / N). Output 0 is never
twiddled. The stage twiddle carries the cross-slot twiddle W_N^(t k) of the four-way split, so after the last
inner stage word k, slot t holds Z_t[k] = W_N^(t k) Y_t[k], with Y_t the M-point transform of slot t.

The drain forms y[k + u M] = sum over t of j^(t u) Z_t[k] with adds and swaps only.

Twiddle phase
-------------

The core gives the twiddle generator a 32-bit turn fraction per scalar butterfly (one slot of a vector
butterfly)::

    phase = ((4p + t) s R_N) mod 2^32,    R_N = round(2^32 / N) = (2^32 + N/2) div N

W = exp(+j 2 pi phase / 2^32). Because R_N is rounded, the angle is off by at most N/2 units of 2^-32 turn,
which is below a tenth of an LSB of the twiddle.

Twiddle table
-------------

The table holds a quarter circle in 256 entries of 64 bits, loaded through the ring. Entry i (0 to 255) is::

    entry[63:32] = round(2^30 sin(2 pi i / 1024)),    entry[31:0] = round(2^30 cos(2 pi i / 1024))

Both fields are non-negative and at most 2^30. Entry 0 is 0x00000000_40000000 and entry 255 is
0x3FFFB10B_006487C4. The file tests/cases/twiddle_table.hex lists all 256 entries as 16 hex digits, entry 0
first.

Twiddle generator
-----------------

The generator reads one table entry a cycle and returns twiddles in the format {Q[17:0], I[17:0]}, signed
with 16 fraction bits (1.0 = 65536).

Coarse angle and fine angle (phase is unsigned 32 bits)::

    v        = phase + 2^21                    (mod 2^32)
    index    = v[31:22]
    quadrant = index[9:8],   i = index[7:0]
    delta    = v[21:0] - 2^21                  (signed, -2^21 to 2^21 - 1)

The nearest table angle is used, so the fine angle never exceeds half a table step.

Quadrant (C and S are the cosine and sine fields of entry i, 31 bits unsigned):

=========  ======  ======
quadrant   c       s
=========  ======  ======
0          C       S
1          -S      C
2          -C      -S
3          S       -C
=========  ======  ======

Fine correction, W = (c + j s)(1 + j theta), all values in 2^-30 except where noted::

    theta = round(delta * 102944 / 2^20)     (2^-26 units, 19 bits signed; 102944 = round(2^16 pi / 2))
    c16   = round(c / 2^14),  s16 = round(s / 2^14)      (18 bits signed)
    wr    = c - round(theta * s16 / 2^12)
    wi    = s + round(theta * c16 / 2^12)
    W     = (round(wr / 2^14), round(wi / 2^14))          (Q.16, 18 bits signed)

Both roundings of a component can be made in one sum, which gives the same W::

    W_re = (c 2^12 + 2^25 + 2047 - theta s16) >> 26
    W_im = (s 2^12 + 2^25 + 2048 + theta c16) >> 26

The subtracted product takes 2047 as its half, because c - round(p / 2^12) = (c 2^12 + 2047 - p) >> 12.

Powers, each rounded once from the exact products::

    W2 = sq(W),  W3 = mul(W2, W),  W4 = sq(W2)
    mul(a, b) = (round((ar br - ai bi) / 2^16), round((ar bi + ai br) / 2^16))
    sq(a)     = (round((ar ar - ai ai) / 2^16), round(2 ar ai / 2^16))

Three multipliers can form mul and two can form sq, as long as the exact sums are rounded once. The partial
products may be added in any order and held in carry-save form between registers for the same reason. W4 is
the square of the rounded W2, whether W2 was formed in the same cycle or, with two lanes, kept from the first
pass of the same phase. Butterfly output k (1 to 4) is multiplied by W^k for radix 3, 4 and 5 (the core
ignores outputs beyond r - 1). For dual radix 2, outputs 1 and 3 are multiplied by W and output 2 by exactly
1.0 (65536, 0). Which lane takes which output and which power depends on the lane count and the pass, as the
microarchitecture chapter describes. The products do not. Components reach at most 65539 in magnitude. The
largest error against the exact twiddle is 1.0 LSB for W and 5.4 LSB for W4.

Butterfly
---------

The butterfly is one radix-5 Winograd datapath with five semi-complex products. Its internal positions p0 to
p4 take the inputs as listed further down. Each input component is given as the shifted sample and its round
bit, v >> s and bit s - 1 of v (block floating point, below), and the position is their sum, so the input
shift needs no adder ahead of the butterfly.

Input adders (exact)::

    a = p1 + p4,  d = p1 - p4,  b = p2 + p3,  e = p2 - p3          (17 bits)
    t = a + b,    f = a - b,    g = d + e                          (18 bits)
    s0 = p0 + t                                                    (19 bits)

The round bits enter these sums as carries. A difference takes the inverted component and the inverted round
bit, since -(v + r) = ~v + (1 - r).

Coefficients are signed 16 bits with 14 fraction bits. Every real product is rounded to two
fraction bits, prod(v, K) = round(v K / 2^12), separately for the I and Q parts. A real coefficient gives
(prod(vr, K), prod(vi, K)). An imaginary coefficient jK gives (-prod(vi, K), prod(vr, K)), so the negation
follows the rounding. The five products are::

    m0 = C0 t   (real)       m1 = C1 f   (real)
    m2 = jK2 g  (imag)       m3 = jK3 d  (imag)       m4 = jK4 e  (imag)

Output adders, in units of 2^-2 (exact)::

    u0 = 4 s0 + m0
    R1 = u0 + m1
    R2 = u0 - m1, or 4 d for radix 4
    I1 = m2 + m3
    I2 = m2 - m4
    Q1 = R1 + I1,  Q4 = R1 - I1,  Q2 = R2 + I2,  Q3 = R2 - I2

The network's outputs are X0 = s0 and Xk = round(Qk / 4) for k = 1 to 4. With the
staged inputs that the block floating point allows they fit 16 bits, so the top bits can be dropped.

Coefficient integers (inverse transform, u = 2 pi / r, so the sine terms are positive):

======  ============================  ======  =============  ==========  ======
coef    radix 5                       r5      radix 3        radix 4     dual 2
======  ============================  ======  =============  ==========  ======
C0      (cos u + cos 2u) / 2 - 1      -20480  -24576 (-1.5)  -16384      -8192
C1      (cos u - cos 2u) / 2          9159    0              16384       8192
K2      sin 2u                        9630    0              0           0
K3      sin u - sin 2u                5952    14189          0           0
K4      sin u + sin 2u                25212   0              -16384      0
======  ============================  ======  =============  ==========  ======

C0 for radix 3 is cos(2 pi / 3) - 1, K3 for radix 3 is sin(2 pi / 3). Every C0 is a multiple of 4096, so m0
is exact and needs no product. With s0 = p0 + t, u0 comes to 4 p0 - k t, where k is 1, 2, 0 and -2 for
radix 5, 3, 4 and dual radix 2. The datapath adds the rounding half of the outputs (2) to u0, so that each Xk
is the top 16 bits of its sum. The unit values make their products exact, so radix 4 and dual radix 2 are
exact. The values of dual radix 2 are those that give a and b back (below).

Mapping of the module inputs x0 to x4 and outputs y0 to y4 (0 means the position is zeroed). The round bits of
input k are bits 2k (real part) and 2k + 1 (imaginary part) of ``in_round`` and follow xk to its position.

========  ====  ====  ====  ====  ====  ==========================
radix     p0    p1    p2    p3    p4    outputs
========  ====  ====  ====  ====  ====  ==========================
5         x0    x1    x2    x3    x4    y0..y4 = X0, X1, X2, X3, X4
3         x0    x1    0     0     x2    y0, y1, y2 = X0, X1, X4
4         0     x0    x1    x3    x2    y0, y1, y2, y3 = X0, X2, X1, X3
dual 2    0     x0    x2    x3    x1    y0, y1, y2, y3 = a, d, b, e
========  ====  ====  ====  ====  ====  ==========================

Radix 4 is x0 + x2 and x1 + x3 on the two adder pairs, so t and f are X0 and X2 of the four-point transform.
Its odd outputs d + j e and d - j e need d on a real path, which the radix-5 network cannot give with unit
coefficients alone, so R2 takes 4 d in radix-4 mode (m1 is then f and gives X2 on output position 1). Dual
radix 2 gets a and b as X1 and X2, since its u0 + m1 and u0 - m1 are 4 a + 2 and 4 b + 2, and takes d and e
straight from the input adders, delayed to the output stage. Both pairs of a dual radix 2 are exact sums and
differences.

The datapath has four register stages (LATENCY = 4):

=====  ==============================================  ==================================================
Stage  Logic ahead of the register                     Registers
=====  ==============================================  ==================================================
1      Position map of the inputs and round bits       p0 to p4, round bits, radix
2      Input adders with the round bits as carries     t, f, g, d, e, p0 plus its round bit, radix one-hot
3      u0, and one product for every coefficient that  u0, m1 to m4, p0, t, d and e delayed, output
       is no power of two, rounded, then picked by     selects
       the radix
4      One sum for every output position               y0 to y4
=====  ==============================================  ==================================================

No multiplexer follows a sum in stage 4. Each output position adds u0 and up to three products,
which the radix zeroes, inverts or replaces by 4 d or the delayed values ahead of the sum, and an inverted
operand brings its one into the sum's constant. Output y0 is X0 = p0 + t, or X1 for dual radix 2. The radix
decodes of stages 3 and 4 are registered in the stage before, with a copy for each sum and half of stage 4.

Twiddle lanes
-------------

A lane multiplies the butterfly output y that it is given by the twiddle T that it is given::

    zr = round((yr Tr - yi Ti) / 2^16),   zi = round((yr Ti + yi Tr) / 2^16)

Each sum is formed modulo 2^32, which keeps the 16 bits of the result exact, and rounded once. Output y0
bypasses the lanes.
With 1.0 as twiddle the lane returns its input unchanged, which is why the output of a dual radix 2 that
takes 1.0 may bypass the lanes instead.

Block floating point
--------------------

Each user carries one exponent. The peak P of a stage is the largest magnitude of an I or Q component over all words the stage
writes (16-bit values after the lanes), or over all loaded words for the first stage, so 0 <= P <= 32768.
The next stage's input shift is the least s >= 0 with round(P / 2^s) < L, where L depends on the radix of
that stage:

=============  ======
next stage     L
=============  ======
radix 2        11578
radix 3        7719
radix 4        5789
radix 5        4631
drain          8192
=============  ======

For an inner stage L = floor(32750 / (r sqrt 2)). A staged component is at most L - 1 in magnitude, so a
butterfly output has a magnitude of at most r sqrt 2 (L - 1). The lane cannot raise it beyond 32,767, with
17 LSB left for the rounding of the butterfly and the lanes and for the twiddle gain. The limits are not powers
of two because a power-of-two rule (2^12 for radix 3 to 5) leaves the stages an average of 5 dB lower and
costs 4 to 6 dB of output SQNR, below the specification's 60 dB at the long lengths.

The shift is applied to every component as it is staged for the butterfly: v' = round(v / 2^s) for s > 0.

The drain forms the exact sums (18 bits) and then rounds them: out = round((Z0 + j^u Z1 + j^2u Z2 + j^3u Z3)
/ 2^s). Because round(P / 2^s) <= 8191, every output fits 16 bits.

E is the sum of all shifts of the user: the first stage's, every later stage's and the drain's. It fits the
eight bits of the header.

Accuracy
--------

The model is checked by ``python3 -m pytest -s tests/test_model.py`` against a double-precision inverse DFT
(numpy). At every legal length one seeded full-scale uniform random input, full-scale DC of both signs and
three full-scale tones each reach at least 60 dB without overflow.

``python3 scripts/sqnr_spread.py --tones`` gives the spread over inputs (run accuracy-1). It takes 100 seeded
inputs per length with I and Q drawn uniformly over -32768 to 32767, and every full-scale tone. The mean SQNR
falls with the number of stages, from 76.5 dB at 1 PRB to 61.9 dB at 243 PRBs (the table is the output
of the script's ``--rst`` option):

=====  =======  =====  =======  =====  =======  =====  =======
PRBs   mean dB  PRBs   mean dB  PRBs   mean dB  PRBs   mean dB
=====  =======  =====  =======  =====  =======  =====  =======
    1     76.5     24     68.2     75     64.3    162     63.5
    2     75.5     25     66.8     80     63.9    180     62.8
    3     71.1     27     65.5     81     63.5    192     62.7
    4     72.2     30     67.1     90     64.6    200     63.6
    5     71.9     32     66.8     96     64.5    216     64.4
    6     71.0     36     66.5    100     63.7    225     62.5
    8     70.6     40     66.1    108     64.5    240     62.1
    9     67.8     45     66.3    120     63.5    243     61.9
   10     69.6     48     66.0    125     63.7    250     63.3
   12     69.0     50     66.5    128     63.7    256     62.3
   15     68.8     54     65.5    135     64.0    270     63.1
   16     68.6     60     64.7    144     63.9
   18     67.9     64     64.5    150     64.0
   20     66.7     72     66.4    160     63.8
=====  =======  =====  =======  =====  =======  =====  =======

Single inputs fall lower. The lowest of the 100 inputs at any length gives 60.4 dB (270 PRBs). At 250 PRBs,
4 of 1,000 inputs fall below 60 dB, the lowest at 59.8 dB (E = 9, shifts 3, 3, 1, 1, 0, 1). No full-scale tone
overflows at any length, and 140 of the 2,592 tones at 216 PRBs fall below 60 dB, the lowest at 59.2 dB
(frequency 650).
