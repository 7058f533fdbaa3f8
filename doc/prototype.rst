Filterbank prototype
====================

Both analysis filterbanks and the synthesis filterbank use one symmetric
64-tap lowpass prototype h[p] with 16-bit coefficients. It is designed by
``model/prototype.py``, which writes ``rtl/fbc_prototype_pkg.sv`` with the
shifts ``ANALYSIS_SHIFT``, ``SYNTHESIS_SHIFT`` and ``OUTPUT_SHIFT`` and the
function ``prototype_tap``. You regenerate the package by running the
script, and ``python3 model/prototype.py --check`` fails if the committed
package is no longer what the script produces.

The taps are read through a function rather than an array parameter,
because Icarus Verilog rejects array parameters. The package compiles in
Icarus Verilog (``-g2012``), Verilator and Yosys (``read_slang``). You
import ``fbc_prototype_pkg`` and call this function::

   function automatic logic signed [15:0] prototype_tap(input logic [5:0] index);

which returns h[index] from a case statement over all 64 indices. With a
constant index the call folds to a constant. With a variable index it is a
64-entry lookup table, so you register its output as you would a table
read.

Reconstruction condition
------------------------

With E = X in every band, the 16-band sum of the synthesis removes every
term of the analysis and synthesis cascade except those in which the
output index n and the input index m differ by 8 modulo 16. What is left
is a condition on the polyphase branches of the prototype. Let branch q
be the four taps h[q + 16a], a = 0 to 3. The output is the input delayed
by 56 samples, with no alias term, exactly when branches q and q + 8 form
a power-complementary pair for every q and all 16 branches carry the same
energy. The symmetry h[p] = h[63 - p] maps the pair (q, q + 8) onto the
time-reversed pair (7 - q, 15 - q), so four pairs are free.

Design method
-------------

Each free pair is written as a two-channel lossless lattice of order 3
(four rotation angles), scaled so that the pair has energy 1/16. The
reconstruction condition then holds for every choice of the 16 angles. The
angles are chosen to minimise the stopband energy from π/8 to π. A
subband signal is decimated by 8, so whatever the analysis filter passes
beyond π/8 from the band centre folds back into the band. The engines
cannot cancel that part of the echo, and it sets the depth of cancellation
more than the peak stopband gain does. The script runs a BFGS search from
48 starts drawn with a fixed seed and keeps the best, so the result is
repeatable.

The taps are then scaled for unit gain and rounded. With the shifts below
the gain of the cascade is 16·K / 2\ :sup:`15 + ANALYSIS_SHIFT + SYNTHESIS_SHIFT + OUTPUT_SHIFT`,
where K is the energy of one branch pair in integer units, so the scale is
2\ :sup:`16.5`. Rounding leaves the branch energies within 2.8·10\ :sup:`-5`
of the target, and the largest tap is 20095, so every tap fits 16 bits
with room to spare.

The rounded taps h[0] to h[31] are listed below, and h[p] = h[63 - p]
gives the others. The output is specified bit for bit with these values.

================  ======  ======  ======  ======  ======  ======  ======  ======
Taps              +0      +1      +2      +3      +4      +5      +6      +7
================  ======  ======  ======  ======  ======  ======  ======  ======
h[0] to h[7]      15      -2      -45     -114    213     122     9       -107
h[8] to h[15]     -221    -350    -495    -622    -1163   -1347   -1493   -1535
h[16] to h[23]    -1415   -1101   -536    318     1543    3079    4873    6876
h[24] to h[31]    9021    11225   13391   15417   17173   18593   19585   20095
================  ======  ======  ======  ======  ======  ======  ======  ======

Shifts
------

=====================  =====  ====================================================
Shift                  Value  Reason
=====================  =====  ====================================================
``ANALYSIS_SHIFT``     2      subband values at half the input amplitude for noise
``SYNTHESIS_SHIFT``    2      as planned, v stays within 16 bits
``OUTPUT_SHIFT``       14     unit gain with the prototype scale of 2\ :sup:`16.5`
=====================  =====  ====================================================

A tone in the middle of a band gains about 2 in the analysis (the DC gain
of the prototype is 262004, against 2\ :sup:`17`), so X[b] saturates for a
single tone above about -6 dBFS. Noise spreads over the bands and stays
well inside the range.

Measured results
----------------

The script runs the integer model of both filterbanks (``model/fbc_model``)
on 8192 samples of complex Gaussian noise and compares output sample k with
input sample k - 56. The noise level is the RMS magnitude against full
scale, and the input is clipped to 16 bits.

=======================================  ===================
Measure                                  Result
=======================================  ===================
Gain at the band edge π/16               -3.0 dB
Gain at π/8                              -33.3 dB
Peak stopband gain from 3π/16            -44.8 dB
Energy beyond π/8, against the total     -40.8 dB
Delay with the smallest error            56 samples
Reconstruction error at -12 dBFS         -77.8 dB
Reconstruction error at -6 dBFS          -82.3 dB
Saturation in u, X and v at -6 dBFS      none
=======================================  ===================

At -6 dBFS the Gaussian input itself is clipped at full scale on about
0.5% of its parts. The output reproduces those samples and then also
reaches full scale (29 parts of 16384), but it saturates nowhere else.
