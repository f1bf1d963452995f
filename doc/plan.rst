LAPIDARY-FXAP design plan
=========================

LAPIDARY-FXAP is a multichannel filtered-x affine-projection controller for
road noise. Every 4 kHz control sample it takes 6 accelerometer references
and 8 error-microphone samples from the audio DSP, returns 4 anti-noise
samples, and adapts 24 control filters of 128 taps with an affine-projection
update of order 8. The block is hardened flat in IHP SG13G2 at 129.024 MHz
(7.7505 ns), the clock that the SoC also uses for its 48 kHz audio
(2,688 cycles a sample). One control sample lasts 32,256 cycles.

This document is the specification of the block. The ports and registers are
listed in the interface description, and the findings of the design review
with their fixes are in the design review table. The reference model
(``model/fxap_model.py``) follows the arithmetic given here bit for bit.

Signal processing
-----------------

Indices and streams
~~~~~~~~~~~~~~~~~~~

You can think of the controller as 24 FIR filters, one for each pair of a
reference ``r`` (0 to 5) and a speaker ``s`` (0 to 3), and 32 fixed FIR
models of the secondary path from each speaker to each microphone ``m``
(0 to 7). The indices used in the rest of this document are:

======================  ================================  =========
Object                  Index                             Count
======================  ================================  =========
Control filter          ``f = 4 r + s``                   24
Secondary-path model    ``M = 4 m + s``                   32
Filtered reference      ``q = 8 f + m``                   192
Control sample          ``n``, counted from 0 after a     \-
                        memory clear
======================  ================================  =========

All samples are 16-bit two's complement values with 15 fraction bits. The
notation below uses integers throughout, so a sample is an integer in
[-32768, 32767].

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

Three operations appear in every formula below.

``rsh(v, k)``
   Rounding arithmetic right shift, ``floor((v + 2^(k-1)) / 2^k)`` for
   ``k > 0``. A negative ``k`` is a left shift by ``-k``, and ``k = 0``
   leaves ``v`` unchanged.

``satN(v)``
   Saturation to an N-bit two's complement range
   [``-2^(N-1)``, ``2^(N-1) - 1``].

``wrap48(v)``
   The value modulo ``2^48``, read back as a signed 48-bit number.

Accumulators in the lanes are 48 bits wide and saturate after each addition,
so every sum that is written ``sat48(...)`` below is accumulated in the
stated order with ``acc = sat48(acc + product)``. The filtered-x, Gram and
update sums cannot reach the bound. The speaker totals ``Y[s]`` add up to 762
products of up to ``2^38`` and can saturate with extreme weights, so their
order is part of the specification.

Filtered reference
~~~~~~~~~~~~~~~~~~

The secondary-path model ``S[M][t]`` (``t`` = 0 to 63) is a 16-bit
coefficient with 15 fraction bits. For every stream ``q = 8 f + m`` with
``f = 4 r + s``::

   acc     = sum over t = 0..63 of S[4 m + s][t] * x[r](n - t)      (sat48)
   xf[q](n) = sat16(rsh(acc, 15))

Samples before the first control sample after a clear are zero.

Output
~~~~~~

Each weight ``W[f][k]`` (``k`` = 0 to 127) is a 32-bit value with 31
fraction bits. The lanes use only its upper 24 bits,
``wh(W) = floor(W / 2^8)``. The anti-noise sample of speaker ``s`` for
control sample ``n`` is::

   y[s](n) = sat16(rsh(sat48(Y[s] + T[s]), 23))
   T[s]    = sum over r = 0..5 of wh(W[4 r + s][0]) * x[r](n)

``Y[s]`` is the partial sum that the weight update of sample ``n - 1``
left behind (see below), and zero for ``n = 0``. ``T[s]`` is summed
exactly. ``Y[s]`` is set to zero once the four samples have been formed.

Gram matrix
~~~~~~~~~~~

For each microphone the block keeps row 0 of the Gram matrix of the
filtered-reference vectors, as 8 exact lags::

   G[m][j](n) = sum over f = 0..23, k = 0..127 of xf[8f+m](n-k) * xf[8f+m](n-j-k)

It is updated each control sample from the newest and the oldest samples::

   new[j] = sum over f of xf[8f+m](n)     * xf[8f+m](n-j)         (sat48)
   old[j] = sum over f of xf[8f+m](n-128) * xf[8f+m](n-128-j)     (sat48)
   G[m][j](n) = wrap48(G[m][j](n-1) + new[j] - old[j])

Because the sum wraps instead of saturating, each downdate cancels its update
exactly, and ``G`` equals the direct windowed sum at every sample. The largest
diagonal value is ``24 * 128 * 2^30``, about ``2^41.6``, so the 48-bit word
never wraps in use.

Rows 1 to 7 are not computed again. Row ``i`` of sample ``n`` is row 0 of
sample ``n - i``, shifted right by ``i`` lags, so the block keeps the rounded
row-0 vectors of the 7 previous samples::

   g32(v)     = sat32(rsh(v, 16))
   H[m][i][l] = g32(G[m][l](n - i))      for i = 1..7, l = 0..7-i

``H`` is zero for samples before the first after a clear.

Solve
~~~~~

For each microphone the block solves the regularized system
``(A + delta I) u = e`` by an LDL-transpose factorization. The inputs are:

* ``a[i][j] = g32(G[m][j-i](n))`` for ``i = 0``, and ``H[m][i][j-i]`` for
  ``1 <= i <= j``, mirrored for ``i > j``. On the diagonal,
  ``a[i][i] = sat32(a[i][i] + delta)``, where ``delta`` is the
  REGULARIZATION register (at least 64).
* ``e[i] = err[m](n - i)``, the last 8 error samples of the microphone.

The matrix is first scaled so that its largest diagonal entry lies in
[``2^29``, ``2^30``)::

   dmax   = max over i of a[i][i]
   sh     = 29 - floor(log2(dmax))          (from -1 to 23; at least 3 in use)
   b[i][j] = sat32(rsh(a[i][j], -sh))

The factorization then works on 32-bit values in three formats: the scaled
matrix, ``D`` and the intermediate ``t`` with 30 fraction bits, ``L`` with 20
fraction bits, and the solution with 6 fraction bits relative to an integer
error sample. Sums of products are
formed exactly and rounded once::

   for j = 0..7:
       D[j]  = max(1, sat32(rsh(b[j][j] * 2^20 - sum over k<j of L[j][k] * t[j][k], 20)))
       for i = j+1..7:
           t[i][j] = sat32(rsh(b[i][j] * 2^20 - sum over k<j of L[i][k] * t[j][k], 20))
       z[j]  = leading-zero count of D[j] as a 31-bit value (30 - floor(log2 D[j]))
       r[j]  = floor(2^46 / (D[j] * 2^z[j]))                 (2^15 to 2^16, 17 bits)
       for i = j+1..7:
           L[i][j] = sat32(rsh(t[i][j] * r[j], 26 - z[j]))

   for i = 0..7:      v[i] = sat32(rsh(e[i] * 2^26 - sum over k<i of L[i][k] * v[k], 20))
   for i = 0..7:      w[i] = sat32(rsh(v[i] * r[i], 16 - z[i]))
   for i = 7..0:      u[i] = sat32(rsh(w[i] * 2^20 - sum over k>i of L[k][i] * u[k], 20))
   for i = 0..7:      c[m][i] = sat24(rsh(mu * u[i], 23 - sh))

``mu`` is the STEP_SIZE register (16 bits, step size ``mu / 2^16``). The
reciprocal ``r[j]`` is exact to the floor. It reaches ``2^16`` when
``D[j] 2^z[j]`` is exactly ``2^30`` (for example the clamped ``D = 1``), so
it needs 17 bits.
Clamping ``D`` at 1 and the floor on ``delta`` make sure that the reciprocal
unit never sees zero. The 64 coefficients ``c[m][p]`` are 24-bit values,
``mu`` times the affine-projection solution with 30 fraction bits.

Weight update
~~~~~~~~~~~~~

Every weight is updated once a control sample::

   acc = sum over m = 0..7, p = 0..7 of c[m][p] * xf[8f+m](n-p-k)     (sat48, m outer, p inner)
   W[f][k] = sat32(W[f][k] - rsh(acc, 14))     while MODELS_VALID is 1
   W[f][k] = 0                                 while MODELS_VALID is 0

While the models are not valid the output is therefore silent from the next
control sample on, and the weights cannot adapt with random or test data in
the model bank. A change of MODELS_VALID during an update applies to the
weights written after it, so one update can mix both rules.

The next output is accumulated from the new weights as they are written. Each
block of ``LANES`` consecutive taps of filter ``f`` adds::

   Y[s] = sat48(Y[s] + sum over the block's taps k >= 1 of wh(W[f][k]) * x[r](n + 1 - k))

with ``s = f mod 4`` and ``r = f div 4``, blocks in the order of the schedule
below. Tap 0 needs ``x[r](n + 1)``, which arrives with the next sample, and is
added as ``T[s]`` then.

Sample input
~~~~~~~~~~~~

Each control sample arrives as 14 stream words, channels 0 to 5 for the
references and 6 to 13 for the microphones, in that order. A word with a
channel number of 14 or more is dropped and counted in ERR_CHANNEL. A word
whose channel is valid but not the next one expected is dropped and counted
in ERR_ORDER, and the block keeps waiting for the expected channel. If the
DSP offers channel 0 while the previous control sample is still being
processed, the word waits (sample_ready is low) and ERR_OVERRUN counts one,
once for each control sample that waited.

Architecture
------------

Units
~~~~~

===================  ===========================================================
Unit                 Contents
===================  ===========================================================
Sample input         Stream slave, channel checks, the 6 reference staging
                     registers, reference-history writes and the error history
                     (8 microphones, 8 samples each).
Sequencer            The schedule below. It owns every bank address, the
                     crossbar selects, the memory clear and the MBIST grant.
Operand crossbar     One 64-bit word a cycle from any bank to the lanes'
                     shadow window or coefficient registers, registered at its
                     inputs (the capture registers beside the macros) and at
                     its output, reduced in a tree of two-input stages.
Lane array           ``LANES`` lanes, each a 16 x 24 multiplier in two pipeline
                     stages, a 48-bit saturating accumulator that closes in one
                     cycle, and six accumulator registers. The window register
                     shifts samples from lane to lane, and the shadow window is
                     filled one word (4 samples) a cycle. An adder tree sums
                     the lanes into the four speaker totals ``Y[s]``.
Gram and solve       Row-0 update, the history ``H``, the scaling, the
                     LDL-transpose solve with its pipelined reciprocal unit,
                     and the 64 step-scaled coefficients for the lanes.
Anti-noise output    A buffer of 4 words and the stream master.
AXI slave            AXI4-Lite register file on axi_clk.
MBIST                March over all 19 macros, the functional-port test, pass
                     flags, and the request and grant with the sequencer.
TAP                  IEEE 1149.1 controller with a 4-bit instruction register.
Clock and reset      axi_clk gate, reset synchronizers, scan bypass.
===================  ===========================================================

Schedule of one control sample
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The phases run in the order below. The output phase starts once reference 5
has been accepted, the previous sample's update has ended and its four words
have been taken. The other phases start once microphone 7 has been accepted
and the output phase has formed its four samples. Budgets are in clk cycles,
with ``P = ceil(32 / LANES)`` passes of the filtered-x and ``B = ceil(128 /
LANES)`` blocks a filter. The testbench fails a phase that exceeds its
budget.

==================  ============================================  ==============  ===========
Phase               Mapping                                       Budget          At 16 lanes
==================  ============================================  ==============  ===========
Output              Reads ``W[f][0]`` of the 24 filters from the  100             about 40
                    weight banks, forms ``T[s]`` on the lanes
                    and the tree, and loads the output buffer.
                    Counted from the acceptance of reference 5
                    to the sample's own first output word.
Filtered-x          Lane ``l`` of pass ``p`` holds model          ``P (384 +      1,024
                    ``M = p LANES + l`` at one tap while the six  6 LANES)
                    reference samples of that lag are broadcast,  + 64``
                    one accumulator a reference. The ``6 LANES``
                    results of a pass are written one a cycle.
Gram                For each stream the 16 consecutive slots      1,000           about 970
                    from ``n - 7`` to ``n + 8`` (4 or 5 words)
                    go into the shadow window. Lanes 0 to 7 form
                    ``new[j]``, lanes 8 to 15 ``old[j]``.
Solve               8 solves, interleaved by microphone.          2,000           under 2,000
                    Counted from the last row-0 write to the
                    last coefficient.
Update              For each filter, block and microphone, 8      ``24 B 65 +     12,544
                    multiply-accumulate cycles while the next     64``
                    window is loaded, and 1 cycle a block for
                    the output term.
Whole sample        From the acceptance of channel 0 to           32,256          about 16,700
                    sample_ready high after the update.
==================  ============================================  ==============  ===========

The architecture's first estimates were 768 cycles for the filtered-x and for
the Gram rows. The filtered-x needs another ``6 LANES`` cycles a pass to
write its results, because every result goes to a different word. The Gram
windows are not word-aligned in three samples out of four, so a stream takes
5 reads, not 4. Both phases still fit the control sample with a wide margin.

The update phase explains the size of the shadow window. A block of
``LANES`` taps of one filter needs the ``LANES + 7`` samples from
``n - bLANES`` backwards for each microphone. They span at most 7 words at
16 lanes, which are read during the 8 multiply cycles of the previous
microphone. So a block takes ``8 x 8 + 1 = 65`` cycles.

The first anti-noise sample leaves within the output budget of 100 cycles,
well inside the 600 cycles that the requirements allow. Accumulating the next
output during the update is what makes this possible: a full 3,072-tap
filter after the references would take 512 cycles with three weight banks.

Memories
--------

Each of the 19 macros sits behind the SRAM wrapper, which ties A_DLY to 1,
drives A_CLK and A_BIST_CLK from one gated clock, registers every functional
input (address, data, mask, enables) in flip-flops beside the macro, and
captures A_DOUT in a register with no logic in between. The BIST-port pins of
all 19 macros hang on buses registered once in the MBIST controller, and
each wrapper registers the rest of the MBIST traffic beside its macro (see
MBIST buses).

=========  =================================  =====  ==================================================
Bank       Macro                              Words  Contents
=========  =================================  =====  ==================================================
0 to 12    RM_IHPSG13_1P_512x64_c2_bm_bist    6,528  Filtered references, 136 slots of 16 bits a stream
13 to 15   RM_IHPSG13_1P_512x64_c2_bm_bist    1,536  Weights, 2 a word
16         RM_IHPSG13_1P_512x64_c2_bm_bist    512    Secondary-path models, 4 a word
17         RM_IHPSG13_1P_256x48_c2_bm_bist    256    Reference history, 128 slots, 3 a word
18         RM_IHPSG13_1P_256x64_c2_bm_bist    176    Gram row 0 and history ``H``
=========  =================================  =====  ==================================================

Bit ``16 i`` to ``16 i + 15`` of a word is field ``i``. The addresses are:

Filtered references
   Stream ``q`` lies in bank ``q div 15`` at words ``34 (q mod 15)`` to
   ``34 (q mod 15) + 33``. Sample ``xf[q](n)`` is slot ``n mod 136``, in word
   ``(n mod 136) div 4`` of the stream and field ``(n mod 136) mod 4``. The
   136th slot keeps ``xf[q](n - 135)``, which the downdate of lag 7 reads
   after ``xf[q](n)`` has been written. Words 510 and 511 of each bank are
   unused, and so is the space of streams 192 to 194.
Weights
   ``W[f][k]`` lies in bank ``13 + f mod 3`` at word
   ``64 (f div 3) + k div 2``, bits 0 to 31 for even ``k`` and 32 to 63 for
   odd ``k``.
Models
   ``S[4 m + s][t]`` lies at word ``64 m + t``, field ``s``.
Reference history
   ``x[r](n)`` lies at word ``2 (n mod 128) + r div 3``, field ``r mod 3``.
Gram
   ``G[m][j]`` lies at word ``8 m + j``, bits 0 to 47, with bits 48 to 63
   zero. ``H[m][i][l]`` is entry ``e`` of microphone ``m``, counted in the
   order ``(1,0) ... (1,6), (2,0) ... (2,5), ..., (7,0)``, and lies at word
   ``64 + 14 m + e div 2``, bits 0 to 31 for even ``e`` and 32 to 63 for odd
   ``e``. Words 176 to 255 are unused.

MBIST buses
~~~~~~~~~~~

The MBIST controller is one block of logic, placed far from most of the
19 banks. At global route its expected-data register, broadcast to the
comparators of all 19 wrappers, and its port-test bus into the wrappers'
functional input registers were the worst setup paths in mbist mode. So only
the BIST-port pins (A_BIST_EN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR,
A_BIST_DIN, A_BIST_BM, and A_BIST_MEN through the wrapper's gate on
``bist_men``) stay on the controller's shared registers. They need a long hold repair at the
slow corner, which a shared net gets once at its root instead of once for
each of 19 copies. Everything else ends in a register in each wrapper:

=====================================  ===============================  ==========================================
Wrapper register                       Loaded from                      Use
=====================================  ===============================  ==========================================
``compare_en``, ``compare_clear``      ``cmp_en``, ``cmp_clear``        Comparator enable, clear of ``mismatch``
``compare_kind``, ``compare_invert``,  ``cmp_kind``, ``cmp_invert``,    Expected word, expanded in the wrapper,
``compare_tag``, ``compare_fail``      ``cmp_tag``, ``cmp_fail``        inverted under fail-inject
``port_men``, ``port_wen``,            ``bist_men`` and not             Functional-port test operation
``port_ren``, ``port_addr``            ``bist_en``, ``bist_wen``,
                                       ``bist_ren``, ``bist_addr``
``port_kind``, ``port_invert``         ``bist_kind``, ``bist_invert``   Write data, expanded from the address
``port_mask``                          Bit ``16 i`` of ``bist_mask``    One bit per field
``func_select``                        ``bist_func_sel``                Selects ``port_*`` in front of the
                                                                        functional input registers
=====================================  ===============================  ==========================================

The wrapper expands both data words with the controller's own pattern
function, so the compare bus carries 14 bits instead of 66, and no wrapper
holds a 64-bit copy. The cycles of one read, counted from the cycle in which
the controller's bus registers hold it:

=====  ===========================================  ===========================================
Cycle  BIST-port read (march)                       Functional-port read (port test)
=====  ===========================================  ===========================================
0      Bus registers, macro clocked at the end      Bus registers
1      ``cmp_*``, loaded from ``expect0``           ``port_*`` in the wrapper
2      ``rdata_q`` and ``compare_*``, compared      Functional input registers, macro clocked
3                                                   ``cmp_*``, loaded from ``expect2``
4                                                   ``rdata_q`` and ``compare_*``, compared
=====  ===========================================  ===========================================

Because a port-test operation passes the wrapper's own registers first, the
controller drops ``bist_func_sel`` one cycle after the last operation, and
the flush lasts six cycles, so the last compare lands one cycle before the
pass flags are taken.

Memory clear
~~~~~~~~~~~~

After rst_n and after every MBIST run, the sequencer writes zero to every
word of all 19 banks at once, 512 cycles. The model bank is cleared too, and
MODELS_VALID is cleared, so random power-up contents or march patterns can
never act as secondary-path models. During the clear sample_ready is low and
model writes wait. The control-sample count ``n`` starts again at 0.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

=========  ===========  =========  ==========================================================
Clock      Source       Period     Use
=========  ===========  =========  ==========================================================
clk        port clk     7.7505 ns  Everything but the TAP. 40 ns in shift and capture.
axi_clk    clk gate     15.501 ns  AXI slave and its register file.
tck        port         50 ns      TAP only, asynchronous to clk.
           tap_tck
=========  ===========  =========  ==========================================================

The SoC's clock generator drives ``clock_phase`` high during the clk cycle
before each rising edge of its own AXI clock. The block registers
``clock_phase`` on clk and enables the axi_clk gate with the inverse of that
register. Number the clk edges E1, E2 and so on, with the SoC's AXI clock
rising at E2 and E4. ``clock_phase`` is high from E1 to E2, so its register is
low from E1 to E2 and high from E2 to E3, and the gate passes E2 and E4.
Passing the register itself would clock axi_clk at E3 and E5, in antiphase,
where inputs driven 6.9 ns after E2 would keep only 0.85 ns to the next edge.
The ``clock_phase`` register has no reset, so axi_clk runs through rst_n.

Because axi_clk is a gated branch of the clk tree, every path between clk and
axi_clk is synchronous and timed as such. The only asynchronous crossings
are between tck and clk.

Resets
~~~~~~

=============  ============================  ============  ====================================================
Reset          Clears                        Minimum low   Effect when asserted alone
=============  ============================  ============  ====================================================
rst_n          All clk and axi_clk logic     4 clk cycles  Every port but the TAP stops accepting transfers.
               outside the TAP                (31 ns)      axi_clk keeps running. A running MBIST is aborted,
                                                           its pass flags read 0, and a start bit that is still
                                                           set does not restart it. After release the memory
                                                           clear runs, then samples are accepted again.
tap_trst_n     The TAP: IR to IDCODE, the    1 tck cycle   The MBIST start bit falls, so a running test is
               MBIST control register and    (50 ns)       aborted, the memories are cleared and the models
               the status copy                             are marked invalid. Processing is not stopped.
=============  ============================  ============  ====================================================

rst_n is asserted asynchronously and released through a two-stage
synchronizer whose first stage runs on clk and whose second stage runs on
axi_clk, so the internal release always falls on an axi_clk edge and the AXI
ready outputs are launched by axi_clk alone. Four clk cycles cover the
synchronizer, two axi_clk edges for the AXI master's handshake, and the
clock_phase register. While the synchronized reset is active, sample_ready,
antinoise_valid, axi_awready, axi_wready, axi_arready, axi_bvalid and
axi_rvalid are low. The first read is accepted on the axi_clk edge after
the synchronized release: the second axi_clk edge after rst_n rises, or the
third when rst_n rises in the clk cycle in which ``clock_phase`` is high. A
write, whose ready is registered, is accepted one axi_clk edge later. The
first stream word is accepted once the memory clear has ended.

tap_trst_n clears the TAP asynchronously. One tck cycle is longer than the
three clk cycles that the start synchronizer needs to see the start level
fall. The TAP also reaches Test-Logic-Reset with five tck cycles of TMS high.
Test-Logic-Reset, however it is reached, clears the MBIST control register,
so a running test is aborted as when the start bit falls. Only tap_trst_n
and the next rise of the start bit clear the status copy.

Modes
~~~~~

=======  ==============================================================================
Mode     Setup
=======  ==============================================================================
func     ``scan_mode`` low, MBIST idle. The main mode.
mbist    As func, with the MBIST start bit set from the TAP, at the functional clock.
shift    ``scan_mode`` and ``scan_enable`` high, a 25 MHz test clock on clk.
capture  ``scan_mode`` high and ``scan_enable`` low, 25 MHz on clk.
=======  ==============================================================================

``scan_mode`` bypasses the reset synchronizers, holds A_MEN and A_BIST_MEN
of every macro low, and gates the scan outputs (they are low in func and
mbist). Every clock gate is an ``sg13g2_slgcp_1`` whose test enable is
``scan_enable``, so all gates are open during shift and act on their own
enables during capture. There is no clock multiplexer in the block: the SoC
drives its test clock on clk. The TAP works in every mode.

Crossings
~~~~~~~~~

=====================  ===================================================================
Crossing               Scheme
=====================  ===================================================================
MBIST start, tck->clk  Level, two-flop synchronizer. The test starts on its rising edge
                       and is aborted if the level falls before the end.
MBIST done, clk->tck   Level, two-flop synchronizer. On its rising edge the TAP copies
                       the 19 pass flags, which are static by then.
MBIST running          Level, two-flop synchronizer, status only.
rst_n, tap_trst_n      Asynchronous assert, synchronized release (rst_n); tap_trst_n is
                       asynchronous to the TAP, which has no clock during its reset.
=====================  ===================================================================

The pass flags reset to 0 and are set only when a complete test ends with no
mismatch on that macro. If rst_n clears them while the TAP is copying, the
copy can only read as not passed, so a reset never turns a failure into a
pass.

Memory test
-----------

A start request from the TAP is granted by the sequencer between control
samples: a control sample that has begun is completed, channels 1 to 13
included, and sample_ready stays low from the request, or from that sample's
channel 13, until the clear after the test. All 19 macros are tested at
once:

1. Park: A_MEN and A_BIST_MEN are low for one cycle, A_BIST_EN rises, and
   they stay low for one more cycle.
2. March C- over the BIST port, ``up(w0) up(r0,w1) up(r1,w0) down(r0,w1)
   down(r1,w0) up(r0)``, 10 operations a word, with the solid background and
   then the checkerboard (``0x5555...`` on even words, ``0xAAAA...`` on odd
   words), 10,240 cycles on the 512-word macros.
3. Park again, and A_BIST_EN falls.
4. Functional-port test through the wrappers' own input registers, 49
   steps. With ``D(a) = {4{a[7:0], ~a[7:0]}}``, word 0x100 and word 0x0FF are
   written with ``D``, word 0 is written and read with all ones and all
   zeros, the walking ones 0x001 to 0x080 and the walking zeros 0x0FE to
   0x07F are written with ``D``, and then the 16 walking addresses, 0x0FF,
   word 0 (zero) and 0x100 are read back. A stuck or bridged address bit
   makes a walking write land on one of the words read last. Word 0 then
   takes three masked writes, each read back: ones under the field mask
   0101, ones under 1010, and zeros under 0101. The 256-word banks skip the
   accesses to 0x100. This covers the functional address, data, mask and
   enable pins and the nets and hold cells before them, which scan cannot
   observe because scan_mode holds A_MEN low.
5. Done: each macro's pass flag is set if its comparator saw no mismatch,
   then the memory clear runs and the models are marked invalid.

A comparator at each read-data register compares the read word with the
expected one. The MBIST control register has a fail-inject bit that inverts
the expected data of every comparator, so that you can see every pass flag
stay 0. From grant to release the test takes 10,304 clk cycles (4 park
cycles, 10,240 march cycles, 3 park cycles, 49 port-test steps and 8 cycles
to flush and finish), followed by the 512-cycle clear. With the TAP accesses
the whole run is about 10,400 clk cycles, within the 50,000 that the
requirements allow.

The macros' datasheet forbids any access in the cycle before and after a
change of A_BIST_EN. The wrapper contains an assertion that fails on such an
access.

Test
----

Every clk flip-flop outside the TAP is replaced by ``sg13g2_sdfrbpq_1``
(the scan flop without Q_N, which no flop of the design uses) after the
floorplan, and 16 chains are stitched after the first global placement,
ordered by placement, with lengths within 8 flops of each other. A
``sg13g2_dllrq_1`` lockup latch is inserted wherever a chain passes from one
clock-gate branch to another. The chains start at ``scan_in[i]`` and end at
the AND with ``scan_mode`` in front of ``scan_out[i]``, which the RTL already
contains.

Scan does not reach everything. In capture, ``scan_mode`` holds A_MEN and
A_BIST_MEN low and ``scan_enable`` holds the test enable of every clock gate
low, so each macro's clock gate sees 0 on both inputs and the 38 SRAM clock
pins (A_CLK and A_BIST_CLK of the 19 macros) get no clock. The read-data
registers behind A_DOUT still capture, but they take whatever the macro
last drove, which no pattern sets, so a pattern set must treat them as
unknown. The logic that scan leaves out, and what tests it instead:

=======================================  ==================================  =======================================
Logic                                    Why scan misses it                  Tested by
=======================================  ==================================  =======================================
The 19 macros                            No clock in capture                 MBIST march over the BIST port
Functional inputs after the wrapper      The pins feed only the macro,       MBIST functional-port test (design
registers (A_MEN, A_WEN, A_REN, A_ADDR,  which is held off                   review finding R17)
A_DIN, A_BM) and their hold cells
BIST inputs after the MBIST registers    As above                            MBIST march
A_DOUT into the read-data registers      The macro drives stale data         Every read of the march and of the
                                                                             port test, through the comparators
Enable logic of the macro clock gates    ``scan_mode`` forces it to 0        MBIST, for an enable stuck at 0,
                                                                             since every access needs the gate open
Test enable of the macro clock gates     No register lies behind these       Nothing (see below)
                                         gates
TAP and the MBIST control register       Its 74 flops on tap_tck are not     TAP runs of the testbench; in
(tap_tck)                                scan flops                          production the TAP access itself
Crossings between tck and clk            The tck side is not scanned         TAP runs of the testbench, which start
                                                                             MBIST and read its pass flags
Release path of the rst_n synchronizer   ``scan_mode`` selects rst_n         Testbench resets and the gate-level
                                                                             four-state reset check
AND gates before ``scan_out``            ``scan_mode`` is 1 throughout       Gate-level scan shift check: shift
                                                                             through every chain, and ``scan_out``
                                                                             low with ``scan_mode`` low
=======================================  ==================================  =======================================

A test enable of the read-data or axi_clk gates that is stuck at 0 stops
the flops behind the gate from shifting, which the scan shift check sees.
Stuck at 1, only capture patterns can see it. The test enables of the 19
macro clock gates are not tested at all, and neither is a macro gate's
enable stuck at 1. Either fault only clocks a macro whose enables are low,
so no test of the block sees it.

Floorplan
---------

Sizes
~~~~~

The macros take 2.716 mm2 (16 x 0.1501, 0.0878 for the Gram bank and 0.0747
for the reference history, from their LEF outlines). With a routed
standard-cell area of ``A`` at 62% utilization of the area beside the
macros, the core is ``2.716 + A / 0.62`` mm2, at an aspect ratio of 1.6:1.
For the planned 1.8 mm2 that is 5.62 mm2, 3.0 mm by 1.87 mm.

The outline is set from the measured area at RTL freeze. Synthesis gives
1.672 mm2 of cells at 8 lanes. Scan flops, the reset and scan-enable trees,
placement repair, the clock tree and the hold buffers make the routed cells
1.36 times as large, 2.281 mm2 on the first routed layout. The core is then
``2.716 + 1.672 x 1.36 / 0.62`` = 6.38 mm2, 3195.84 um by 1995.84 um on the
row and site grid, and the die adds a margin of 41.58 um at the north and
south edges (the TopMetal1 bars) and 66.72 um at the sides, 3329.28 um by
2079.00 um. The outline stays as frozen. The MBIST and lane registers of
release 2.0 add 3% to the synthesized cells (1.728 mm2), and with the
repair margins that meet setup before routing the routed cells took 65.3%
of the area beside the macros. The scan flop without Q_N saves 5.4 um2 on
each of the 17,788 scan flops, and the band-by-band clock tree needs fewer
buffers, so the cells of release 2.1 take about 62% again (run record Area
r12).

A 512x64 macro is 784.48 um wide and 191.34 um high, with its signal pins on
Metal2 along one long edge and obstructions on Metal1 to Metal4. Three macros
fit in a row. There are three columns (A, B, C from the west) with 100 um
channels, a 250 um strip on the west and a 100 um strip on the east. Each
column has six tiers of macros, and every macro faces one of three logic
bands.

Tier 1 lies on the south edge with its pins to the north, tiers 2 and 3 and
tiers 4 and 5 stand back to back, and tier 6 lies on the north edge with its
pins to the south. So band 1 lies between tiers 1 and 2, band 2 between tiers
3 and 4, and band 3 between tiers 5 and 6.

=============  ======================================================================
Region         Contents
=============  ======================================================================
Band 1, south  Faced by filtered-reference banks 0 to 5 (tiers 1 and 2). MBIST
               controller and TAP.
Band 2         Faced by the three weight banks and filtered-reference banks 6 to 8
               (tiers 3 and 4). Lane array, final crossbar stage, sequencer.
Band 3, north  Faced by filtered-reference banks 9 to 12, the model bank and the Gram
               bank (tiers 5 and 6). Gram and solve unit, AXI slave.
West strip     Sample input, the reference-history macro turned R90 with its pins to
               the east, clock and reset entry, clock root at the southwest corner
East strip     Anti-noise output
=============  ======================================================================

The bands are sized from the synthesized areas of their units, not equally.
A lane is about 26,000 um2, so 16 lanes fill most of band 2, and the lanes
continue into the channels where the band runs short. The first estimate is
150 um for band 1, 330 um for band 2 and 240 um for band 3. The floorplan
script prints each band's density.

Units as placed
~~~~~~~~~~~~~~~

The band table is the plan, but the units are not fenced, and the placer
does not follow it. On the routed layout of run ``r4_route``
(``make unit_report``) the Gram and solve unit fills the west halves of
bands 2 and 3 and most of the west strip, and the lane array the east halves,
the east strip and the channels. The shares below are of each unit's own
cells, without the buffers of the flow, by the position of the cell's centre.

==================  ========  ======  ======  ======  =====  =====  ========  =========
Unit                Area      Band 1  Band 2  Band 3  West   East   Channels  West half
                    (mm2)                             strip  strip
==================  ========  ======  ======  ======  =====  =====  ========  =========
Lane array          0.699     6%      31%     29%     0%     21%    14%       0%
Gram and solve      0.642     0%      29%     24%     38%    3%     6%        90%
Bank wrappers       0.257     32%     30%     30%     3%     0%     5%        51%
Sample input        0.101     25%     1%      0%      69%    0%     5%        100%
Sequencer           0.092     13%     66%     6%      0%     0%     15%       69%
Crossbar            0.040     21%     43%     36%     0%     0%     0%        54%
AXI slave           0.029     0%      0%      49%     0%     0%     51%       100%
MBIST               0.026     32%     0%      0%      0%     0%     68%       100%
Anti-noise output   0.007     0%      5%      0%      0%     95%    0%        0%
TAP                 0.006     47%     0%      0%      0%     0%     53%       100%
==================  ========  ======  ======  ======  =====  =====  ========  =========

The placement stands, for three reasons.

First, bands 2 and 3 cannot hold the units that the table gives them. The
bands were sized from the synthesized areas, while the strips and channels
kept the widths set above, so 41% of the free rows lie outside the bands.
At routed size the units of band 2 (lanes, crossbar, sequencer and the
wrappers facing it) need 108% of its free rows and those of band 3 need 104%,
before any buffer of the flow is counted, while band 1 would be 39% full and
the strips and channels would hold little but buffers:

============  ==========  ===========  ============  ==================
Region        Free rows   Table's      Load from     Density as placed,
              (mm2)       units (mm2)  the table     all cells
============  ==========  ===========  ============  ==================
Band 1        0.294       0.114        39%           78%
Band 2        0.845       0.913        108%          78%
Band 3        0.723       0.752        104%          78%
West strip    0.552       0.112        20%           68%
East strip    0.334       0.007        2%            59%
Channels      0.405       0            0%            60%
============  ==========  ===========  ============  ==================

Holding only those units at the 78% that the bands reach now would make
band 2 at least 139 um and band 3 at least 102 um taller, which adds about
12% to the die.

Second, the wire between the lanes and the Gram unit is short. Of the
11,134 mm of routed signal and clock wire, 6,254 mm lies inside single units
(lane array 2,538 mm, Gram and solve 1,989 mm) and 3,750 mm runs between
units. Most of the latter is the memory buses, which follow the macros:
1,780 mm from the MBIST controller to the bank wrappers and 893 mm from the
crossbar to the wrappers. Between the Gram unit and the lanes there are only
33 mm on 411 nets, and between the Gram unit and the sample input 69 mm on
1,024 nets, which the west placement keeps short.

Third, every unit meets setup at the slow corner with the func constraints
and the slow reading of the routed layout:

==================  =============  ======================  =====================
Unit                Worst setup    Start of that path      Worst from another
                    slack (ns)                             unit (ns)
==================  =============  ======================  =====================
Lane array          0.137          Sequencer               0.137
Gram and solve      0.173          Gram and solve          0.324 (sequencer)
Bank wrappers       0.208          Sequencer               0.208
Sample input        0.309          Input ports             0.309
Crossbar            0.694          Crossbar                1.215 (input ports)
Anti-noise output   0.898          Input ports             0.898
Sequencer           0.921          Input ports             0.921
==================  =============  ======================  =====================

The worst path of the block runs from the sequencer into a lane and meets
with 0.137 ns. A fence was not tried, so its effect on that path is not
measured. Should the lanes need more margin, that path is the one to look
at, not the split between the lanes and the Gram unit.

Pins
~~~~

Samples enter on the west edge, anti-noise leaves on the east, AXI is on the
north edge, and the TAP and scan ports are on the south. clk, rst_n and
clock_phase enter at the southwest corner, next to the SoC's clock
generator.

Clock tree
~~~~~~~~~~

The clock enters at the southwest corner, and its sinks lie in the three
logic bands, the two strips and the channels between the macro columns. No
clock wire can run north to south over a macro, because the macros close
Metal1 to Metal4 and Metal5 runs east to west. A wire drawn across a tier is
routed round it through a channel, so the tree is built band by band:

==============  ==========================================================
Tier            Contents
==============  ==========================================================
Trunk           From clk to one ``sg13g2_buf_16`` in each band's middle, at
                the x centroid of its sinks. The builder buffers the trunk
                along the west strip and the channels.
Band branches   Every flip-flop, lockup latch and clock gate of a band, and
                of the strips and channels nearest to it in y, hangs from
                its band's buffer (3,410, 7,168 and 5,766 sinks in bands
                1 to 3).
Below a gate    The builder balances the levels behind each clock gate
                against the rest of the tree.
Leaves          At most eight sinks, the library's fanout limit, within
                60 um.
==============  ==========================================================

With a skew bound of 0.1 ns the builder balances the whole tree and spends no
skew on timing. A tree buffer that it leaves across a tier from its driver
or its loads is moved clear, and the tree stage stops if any clock load
still lies across a tier. The macros are the earliest sinks on purpose.
Each macro's clock gate moves up the tree until the macro's clock leads the
registers' 5th percentile by 0.1 ns, because an SRAM input needs about
0.3 ns of hold delay at the fast corner when its clock comes with the launch
registers'. The expected arrivals at the slow corner are about 2.0 ns at the
macros and 2.1 to 2.5 ns at the registers, so the skew stays near 0.5 ns and
the insertion delay under 2.6 ns. The run record Clock tree r12 gives the
measured tree. A hand-built trunk with an H-tree to the taps was tried
before and came out later than the builder's tree (run record Clock tree
r5).

Timing margins
~~~~~~~~~~~~~~

==================  ===============================================================
Path                Budget at the slow corner
==================  ===============================================================
SRAM read           7.75 ns, less 0.23 ns uncertainty and 6.74 ns of A_CLK to A_DOUT
                    with 5% derate, and the capture register's setup, leaves about
                    0.38 ns for wire and skew. The macro clock can be scheduled up to
                    0.2 ns early.
SRAM input hold     1.05 ns on data, mask and address pins (0.41 ns at the fast
                    corner) against about 0.33 ns of clock to output. About 5,100
                    SRAM input pins would need a delay cell each, 4.7% of the cell
                    area, so the repaired nets must stay under about 1,100 to keep
                    half of the 2% hold-buffer budget for the rest.
Lane accumulate     One cycle: 48-bit add, saturation and select.
Ports               Samples and clock_phase 3.1 ns in, streams 3.5 ns out, AXI 6.9 ns
                    in and 6.2 ns out against axi_clk, TAP 20 ns, scan 16 ns.
==================  ===============================================================

Power
~~~~~

The grid uses Metal1 rails, Metal5 horizontal straps and TopMetal1 vertical
straps, with Metal5 stripes across each macro's Metal4 supply pins. TopMetal1
bars for both rails run along the north and south edges, and the inner bar is
crossed by short Metal5 jumpers where the outer rail's straps pass. The
turned reference-history macro is fed from TopMetal1 straps through stacked
vias. The SoC feeds each rail through six taps, three on the north edge and
three on the south, and these are the only sources of the IR-drop analysis.
The block draws no TopMetal2.

The update phase, with every lane and bank active, draws the most power. The
static drop limit is 1.6% at the update-phase power, which is the
requirement of 2% at 1.25 times that power, because the static drop scales
with the current.
