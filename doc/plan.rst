Kuopio-NR specification
=======================

Kuopio-NR is the luma denoiser of one ISP pipe. It takes a stripe of a frame at one 12-bit pixel per clock, splits it into two levels of CDF 9/7 wavelet bands, shrinks every detail coefficient against a threshold that follows the measured noise of its neighbourhood and the region class of its block, and rebuilds the stripe. It is one flat ASAP7 hard macro, ``kuopio_nr``, clocked at 1.06 GHz, with nine SRAMs. This document is the specification. The ports and registers are in the interface document, and the bit-exact reference model is ``model/knr_model.py``, which computes exactly what this document states.

Number formats
--------------

Pixels are unsigned 12-bit values. A pixel ``p`` enters the transform as the coefficient ``2 * (p - 2048)``, so coefficients are 16-bit two's complement with one fractional bit. A coefficient ``x`` leaves as the pixel ``((x + 1) >> 1) + 2048``, clamped to 0 and 4095.

The format follows from the worst-case gain of the bands. Without the usual ``K`` scaling, which the band constants absorb, the largest sum of absolute impulse-response values is 6.89, for the level-two HH band. A centred pixel reaches 2048, so no band exceeds 14,110 pixel units, which needs 14 integer bits and the sign. One fractional bit is what remains. Intermediate lifting values can exceed the band bounds on contrived inputs, and every sum saturates, so such inputs give a defined, bit-exact result rather than a wrapped one.

The lifting constants carry 12 fractional bits.

========  ==================  =====================
step      constant            value in the RTL
========  ==================  =====================
A         alpha, -1.586134    -6497
B         beta, -0.052980     -217
C         gamma, 0.882911     3616
D         delta, 0.443507     1817
========  ==================  =====================

A lifting product is ``R12(v, k) = (v * k + 2048) >> 12`` and an interpolation or gain product is ``R10(v, k) = (v * k + 512) >> 10``, both with an arithmetic shift, so every multiply rounds half up. Every sum saturates to the 16-bit range before it is used and before it is written to a line SRAM. Where two products are added to one value, they are added one at a time, each sum saturated, and the earlier neighbour (left, or upper) comes first.

Lifting transform
-----------------

Each level runs a horizontal filter along the rows and then a vertical filter down the columns. One pass over a sequence ``x`` of even length ``2N`` is::

    d1[n] = x[2n+1] + R12(x[2n], A) + R12(x[2n+2], A)
    s1[n] = x[2n]   + R12(d1[n-1], B) + R12(d1[n], B)
    d2[n] = d1[n]   + R12(s1[n], C) + R12(s1[n+1], C)
    s2[n] = s1[n]   + R12(d2[n-1], D) + R12(d2[n], D)

``s2`` is the low band and ``d2`` the high band. The sequence is extended symmetrically, so a neighbour beyond either end is replaced by the one on the other side (``x[2N] = x[2N-2]``, ``d1[-1] = d1[0]``, ``s1[N] = s1[N-1]``, ``d2[-1] = d2[0]``), which adds the same product twice. Synthesis undoes the steps in reverse order with subtraction and the same extension, so it inverts the analysis exactly wherever nothing saturated.

The horizontal filter emits its bands interleaved, low band at even columns and high band at odd columns, so a row keeps its width. The vertical filter then gives a low row and a high row for each pair of rows. The four bands of a level are LL (even column, low row), HL (odd column, low row), LH (even column, high row) and HH (odd column, high row). Level two transforms LL1. LL2 passes both threshold lanes unchanged. Level-two synthesis rebuilds LL1, and level-one synthesis rebuilds the pixels from it and the shrunk level-one detail bands.

Vertical filters and their line SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each vertical filter keeps exactly four 16-bit words of state per column in its line SRAM, and it emits the low row of each pair on the pair's second line and the high row on the line after. Four words hold the four partial sums of a plain lifting schedule only if both rows leave together. To send the high row one line later, the filter keeps the high-row value in the first word, in place of the partial sum of the first step, and on the next line it recomputes the input that partial sum needs from the three other words. Every step is exact integer arithmetic with the same rounded products, so the recovery is exact unless a sum saturated, and the model runs the same schedule, so the result is bit-exact in every case.

A filter counts its input rows as slots from the first row of a stripe, and it runs ``H + 4`` slots for a stripe of ``H`` rows (``H`` even, ``M = H / 2`` pairs). Rows from slot ``H`` on are virtual and their values are ignored. The four words of column state are ``W0``, ``P1``, ``P2`` and ``P3``. Slot ``2k`` of the analysis (row ``y`` arriving, ``y = 0`` when virtual) does this for every column::

    a  = R12(y, A)                         zero in a virtual slot
    d1 = W0 + a
    b  = R12(d1, B)                        zero unless 1 <= k <= M
    s1 = P1 + b                            P1 + 2b when k = 1
    c  = R12(s1, C)
    d2 = P2 + c
    dd = R12(d2, D)
    s2 = P3 + dd                           P3 + 2dd when k = 2
    emit s2 as low row k-2                 when 2 <= k <= M+1
    W0 = d2,  P1 = y + b,  P2 = d1 + c,  P3 = s1 + dd  (P3 = s1 when k = 1)

Slot ``2k+1`` does this::

    emit W0 as high row k-2                when 2 <= k <= M+1
    s1 = P3 - R12(W0, D)                   P3 when k < 2
    d1 = P2 - R12(s1, C)
    y0 = P1 - R12(d1, B)                   P1 when k = 0
    a  = R12(y0, A)
    W0 = y + a                             y + a + a in the last real slot, H-1
    P1 = s1                                only in slot H+1

The synthesis filter takes low row ``p`` in slot ``2p`` and high row ``p`` in slot ``2p+1``, and emits output row ``j`` in slot ``j + 4``. Its words are ``W0``, ``Q1`` (the partial first step), ``Q2`` (even rows) and ``Q3`` (odd rows). Slot ``2p`` (low value ``s2``, zero when ``p >= M``)::

    emit W0 as row 2p-4                    when 2 <= p <= M+1
    a  = R12(W0, A)                        zero when p < 2
    d1 = Q3 + a
    b  = R12(d1, B)                        zero when p < 2
    s1 = Q2 + b
    d2 = Q1 + R12(s1, C)
    W0 = s2 - R12(d2, D)                   s2 when p = 0

Slot ``2p+1`` (high value ``d2``, zero when ``p >= M``)::

    dd = R12(d2, D)
    s1 = W0 - dd                           W0 - dd - dd when p = 0
    c  = R12(s1, C)
    d1 = Q1 - c                            Q1 when p = M
    b  = R12(d1, B)                        zero when p = 0
    ye = Q2 - b                            Q2 - b - b when p = 1
    a  = R12(ye, A)                        zero when p = M+1
    yo = Q3 - a
    emit yo as row 2p-3                    when 2 <= p <= M+1
    W0 = ye,  Q1 = d2 - c (d2 - c - c when p = M-1),  Q2 = s1 - b,  Q3 = d1 - a (d1 - a - a when p = M)

Every ``+`` and ``-`` above is one saturated sum. The model's ``lift_v_analysis`` and ``lift_v_synthesis`` are these schedules, and they equal the direct form when nothing saturates.

Two columns share one 128-bit SRAM word (four words of two columns). At level one a filter reads a word on the even cycle of its column pair and writes it back on an odd cycle, counted from the first column of its own stream's row. At level two a column arrives every other cycle, so ``u_l2_line`` has four fixed access cycles in four: analysis read, analysis write, synthesis read and synthesis write, the synthesis stream being delayed so that its row starts two cycles after the analysis row, modulo four.

Threshold
---------

Each detail coefficient is shrunk against a threshold computed for its own position. A level-one coefficient at band row ``m`` and band column ``j`` sits at frame position ``x = x0 + 2j``, ``y = 2m``, and a level-two one at ``x = x0 + 4j``, ``y = 4m``, where ``x0`` is the stripe's x offset.

1. Sigma is interpolated from the active noise grid by Catmull-Rom. With ``xq = x - 32`` and ``yq = y - 32``, the grid column ``c0 = xq >> 6`` and row ``r0 = yq >> 6`` (arithmetic shifts), and the phases are ``(xq & 63) >> 1`` and ``(yq & 63) >> 1``, from 0 to 31. Grid indices are clamped to the frame's tiles, which form ``FW / 64`` columns and ``ceil(H / 64)`` rows for a frame of width ``FW``, a partial last row included.
2. For each of the four columns ``c0-1`` to ``c0+2``, the four rows ``r0-1`` to ``r0+2`` are combined with the vertical weights, ``v = sat(R10(g0, w0) + R10(g1, w1) + R10(g2, w2) + R10(g3, w3))``. The four ``v`` are combined in the same way with the horizontal weights. A negative result is clamped to zero, because an undershoot of the curve between a flat and a noisy tile would otherwise give a negative threshold that amplifies the coefficient.
3. While the grid-valid bit is clear, the interpolated sigma is replaced by ``DEFAULT_SIGMA``.
4. The sigma is multiplied by the gain of the block's region class, ``g = sat(R10(sigma, GAIN[class]))``, and then by the constant of the level and band, ``T = sat(R10(g, BAND))``.
5. The coefficient ``x`` becomes ``sign(x) * max(min(|x|, 32767) - T, 0)``.

The Catmull-Rom weight of tap ``i`` at phase ``p`` is ``floor(1024 * w_i(p / 32) + 1/2)`` with ``w0(t) = (-t^3 + 2t^2 - t) / 2``, ``w1(t) = (3t^3 - 5t^2 + 2) / 2``, ``w2(t) = (-3t^3 + 4t^2 + t) / 2`` and ``w3(t) = (t^3 - t^2) / 2``. The table is generated into ``rtl/knr_tables_pkg.sv`` by ``model/gen_tables.py``.

Sigma values (``DEFAULT_SIGMA``, the tile levels and the grid) are unsigned 16-bit, in pixel units with four fractional bits, and ``sat()`` limits a result to the signed 16-bit range, -32768 to 32767. A band constant of ``128 * k * n`` gives a threshold of ``k`` times the band's noise, where ``n`` is the band's noise gain (the square root of the sum of squares of its impulse response). The reset values use ``k = 1.5``.

===================  =====  =====  =====
level                HL     LH     HH
===================  =====  =====  =====
one, noise gain      1.011  1.011  1.299
one, band constant   194    194    249
two, noise gain      0.798  0.798  1.119
two, band constant   153    153    215
===================  =====  =====  =====

Statistics
----------

The statistics unit measures the noise of every 64x64 tile in the stripe's core columns. Tiles and patches are aligned to the frame, not the stripe.

For each 8x8 patch, the sums ``S1`` and ``S2`` of its pixels and of their squares give the variance ``v = (64 * S2 - S1 * S1) >> 12``. A patch is flat when ``v <= FLAT_LIMIT``. Each flat patch adds one to bin ``b(v)`` of its tile's 32-bin histogram, where ``b(0) = 0`` and otherwise, with ``e`` the position of the leading one of ``v`` and ``h`` the bit below it (zero when ``e = 0``), ``b(v) = min(31, 2e + h + 1)``. The bins split each octave of variance at 1.5 times its lower edge.

At the end of a tile row, the level of each tile is the first bin ``b`` at which ten times the count of bins 0 to ``b`` reaches the tile's total of flat patches, the 10th percentile, looked up as ``LEVEL[b]``. A tile without flat patches gets ``DEFAULT_SIGMA``. ``LEVEL[b]`` is ``floor(16 * (lo * hi) ^ (1/4) + 1/2)`` for the variance edges ``lo = 2^e (2 + h) / 2`` and ``hi = 2^e (3 + h) / 2`` of bin ``b = 2e + h + 1``, the sigma at the bin's geometric centre, and ``LEVEL[0] = 0``.

The sums of the current patch row are kept in ``u_patch_sums``, one word a patch (``S1`` in bits 17 to 0, ``S2`` in bits 47 to 18). The unit adds eight pixels in registers before each read-modify-write, and writes rather than adds on the first line of each patch row. The histograms of the current tile row fill one half of ``u_tile_hist`` (four words a tile, eight 8-bit counts a word) while the other half, holding the previous tile row, is searched and then cleared. After a reset both halves are cleared before the first tile row.

Noise grid
----------

The grid holds one sigma for each tile of the frame, at most 60 columns by 34 rows (3840 x 2176 pixels), in two buffers, ``u_grid0`` and ``u_grid1``. Value ``34c + r`` lies in word ``(34c + r) >> 3`` at bits ``16 * ((34c + r) & 7)`` upwards, which packs 2,040 values into 255 words. One buffer is active. The lanes read it, and so does the grid unit when it needs the previous grid. The other buffer takes the measured levels of the current frame.

When the last stripe of a frame (the one whose core ends at the frame width) has been measured, the grid unit regularizes the measuring buffer in place. Each value becomes the 3x3 mean with weights 1, 2, 1 in each direction, ``m = (sum + 8) >> 4``, with indices clamped to the frame's tiles, and then moves a quarter of the way from the previous grid, ``n = q + ((m - q + 2) >> 2)``, where ``q`` is the active buffer's value. While the grid-valid bit is clear, ``q`` is ``DEFAULT_SIGMA`` as sampled when the regularization starts. All means are taken from the measured values, not from results already written.

The buffers swap, and the grid-valid bit is set, only at the first start of frame after a regularization completes, and at any other start of frame they stay as they are. If one is still running, they do not swap and ``GRID_LATE`` is set. A reset of the pixel domain clears the grid-valid bit, so the lanes use ``DEFAULT_SIGMA`` until the first regularization after the reset, which steps from that default. A frame whose width or height differs from the frame before must follow a reset of the pixel domain, because the grid holds values only for the tiles of earlier frames.

Stripe and line timing
----------------------

A frame arrives as a sequence of stripes, each the full frame height ``H``. A stripe has ``W`` pixels a line, and its lines start exactly ``P`` cycles apart, where ``P`` is the line period of the stripe descriptor. ``s_axis_tvalid`` is high for the ``W`` cycles of each line and low in between. The rules that the block depends on are these.

================================  =========================================================
quantity                          rule
================================  =========================================================
stripe width ``W``                a multiple of 16, from 64 to ``STRIPE_WIDTH_MAX``
x offset                          a multiple of 16
core columns                      start and end on multiples of 64, inside the stripe
frame width                       a multiple of 64, at most 3840
frame height ``H``                a multiple of 8, from 16 to 2176
line period ``P``                 at least ``W + 32`` and at least 160 cycles, below 8192
next stripe or frame              its first pixel at least ``(H + 26) * P`` cycles after the
                                  first pixel of the stripe before it
================================  =========================================================

The block samples the input against its own count. The first pixel of a stripe (``s_axis_tvalid`` high while the block is idle) starts slot 0. Pixel ``i`` of line ``k`` is taken in cycle ``t0 + k * P + i``. A sampled cycle with ``s_axis_tvalid`` low takes the pixel as 0, ``s_axis_tlast`` that is not high exactly on the last pixel, and a valid beat outside the sampled cycles (which is dropped) each set ``CADENCE_ERR``. After the stripe's ``H`` lines, the block continues with ``TAIL_SLOTS = 24`` virtual lines on the same period, which carry no input. A stripe therefore occupies ``H + 24`` slots, and the block is idle again two slots later. The last output line ends ``125 + W`` cycles into slot ``H + 23``, which the minimum line period keeps ahead of the second of those two slots.

Output row ``j`` of a stripe leaves in slot ``j + 24``, exactly ``24 * P + 125`` cycles after the first pixel of input row ``j`` reached ``s_axis_tdata`` (``OUTPUT_DELAY`` is 125 cycles). Its ``W`` pixels leave on consecutive cycles, with ``m_axis_tlast`` on the last and ``m_axis_tuser`` on the first pixel of a stripe that began a frame. The latency of 24 slots comes from the chain below (slots of level one).

==============================================  =================
event                                           slot
==============================================  =================
LL1 and HL1 row ``m`` leave level-one analysis  ``2m + 4``
LH1 and HH1 row ``m``                           ``2m + 5``
level-two low row ``m`` leaves analysis         ``4m + 12``
level-two high row ``m``                        ``4m + 14``
rebuilt LL1 row ``m`` leaves level two          ``2m + 20``
output row ``j``                                ``j + 24``
==============================================  =================

Level two runs only in even slots, on one LL1 value every other cycle.

The detail store holds each level-one detail row from slot ``2m + 4`` (HL) or ``2m + 5`` (LH, HH) until level-one synthesis reads it in slot ``2m + 20`` or ``2m + 21``, eight line pairs. With one row of each band being written and one being read, at most nine rows of each band are held, 2,304 coefficients a band at ``W = 512``. Each band has a fixed region of 170 words of 16 coefficients (2,720 coefficients) in the two 256x256 SRAMs, so the store fits with one row to spare at ``STRIPE_WIDTH_MAX``.

4K100
~~~~~

A 3840x2160 frame is cut into nine stripes with cores of 448 columns (the last one 256) and 32 columns of overlap on each inner side, which covers the 21 columns that the two-level filters reach. The stripe widths add up to 4,352 pixels. At the minimum blanking of 32 cycles a line, and with the next stripe starting ``(H + 26) * P`` after each, a frame takes ``2186 * (4352 + 9 * 32) = 10,143,040`` cycles, or 9.57 ms at 1.06 GHz. That is 104.5 frames a second, so 4K100 fits with 4.5% to spare. The grid regularization (about 2,700 cycles) runs inside the last stripe's tail.

Stripe descriptor
~~~~~~~~~~~~~~~~~

Software writes the descriptor of the next stripe at any time during the current one. A write to ``LINE_PERIOD``, the last descriptor register, arms the whole set. At the first pixel of a stripe, an armed set is committed as a whole, ``COMMITTED`` is set and the arming is cleared. A stripe that starts with no armed set sets ``DESC_MISSING`` and runs with the previous committed set. A committed descriptor that breaks a rule of the table above sets ``DESC_ERR``, and the block then uses it with the low bits of the offset, width and core forced to zero and the width limited to ``STRIPE_WIDTH_MAX``. The committed copy stays fixed until the stripe's last slot, and no unit sees two stripes at once, because the next stripe may start only after the tail.

Region classes
--------------

The segmentation engine sends one 4-bit class for each 16x16 block of each stripe, block row by block row, ``W / 16`` classes a row and ``ceil(H / 16)`` rows a stripe, left to right in the stripe. ``region_user`` marks the first class of each frame. The classes of a stripe are accepted from its first pixel on, into a buffer of four block rows.

The last class of block row ``b`` must be taken no later than the ``clk_pix`` edge that samples the first pixel of input line ``16b + 4``, because the level-one lane takes its first coefficient in slot ``16b + 4``. If it is not, the whole block row takes ``DEFAULT_CLASS`` in both lanes for this stripe, its classes are still taken and discarded when they arrive, and ``CLASS_UNDERRUN`` is set. A buffer row is freed in slot ``16b + 28``, after the level-two lane's last use.

The block counts the classes of each stripe. The classes that a stripe is still owed when the next stripe starts are taken and discarded before the new stripe's own, however late they come, so the stream stays in step with the stripes. The new stripe's rows are then judged by their own deadlines.

After a reset of the pixel domain, the block counts nothing that came before. It takes and discards classes until one with ``region_user`` high arrives, and leaves that one waiting with ``region_ready`` low. That class belongs to the first frame that the block starts after the reset, however late it comes. If it arrives before that frame starts, it waits and is taken four cycles after the frame's first pixel. If it arrives later, it is taken within four cycles as the frame's first class, and the classes still owed to the stripes that have ended since the frame started are taken and discarded before those of the running stripe, as in a stream in step. A block row whose deadline passed before the marked class was taken takes ``DEFAULT_CLASS`` for its stripe without setting ``CLASS_UNDERRUN``, and until then every block takes ``DEFAULT_CLASS``. A stripe whose first pixel comes within the three ``clk_pix`` cycles in which the reset ends can be dropped, and a frame that it would start is then not started by the block: the engine must send no marked class for such a frame, nor for a frame that started before the reset, since the block would pair it with the next frame that it starts. The count of classes owed saturates at 65,535, 1.77 frames of the 4K100 stripes, and a marked class that comes later leaves the stream out of step until the next reset of the pixel domain.

Units
-----

Every unit is a pipeline driven by the stream in front of it, so the whole block runs at fixed offsets from the input. A stream carries ``valid``, its data and sideband, ``first`` and ``last`` on the first and last value of a row, and ``first_row`` with ``first`` on row 0 of a stripe. A unit counts its rows from ``first_row`` and takes ``H``, ``W`` and the rest from the committed descriptor. Within a row, values come on consecutive cycles at level one and on every other cycle at level two, with no gaps.

=============  ================  =====================================================================
instance       module            function
=============  ================  =====================================================================
u_ctrl         knr_stripe_ctrl   input sampling, slots and virtual lines, descriptor commit, cadence and
                                 start-of-frame checks
u_l1a_h        knr_lift_h        level-one horizontal analysis
u_l1a_v        knr_lift_v        level-one vertical analysis, ``u_l1a_line``
u_lane1        knr_thresh_lane   level-one threshold lane, with ``knr_shrink``
u_detail       knr_detail_store  shrunk level-one details, ``u_detail0`` and ``u_detail1``
u_l2a_h        knr_lift_h        level-two horizontal analysis
u_l2a_v        knr_lift_v        level-two vertical analysis, lower half of ``u_l2_line``
u_lane2        knr_thresh_lane   level-two threshold lane; LL2 passes unchanged
u_l2s_v        knr_lift_v        level-two vertical synthesis, upper half of ``u_l2_line``
u_l2s_h        knr_lift_h        level-two horizontal synthesis
u_l1s_v        knr_lift_v        level-one vertical synthesis, ``u_l1s_line``
u_l1s_h        knr_lift_h        level-one horizontal synthesis
u_out          knr_output        pixel conversion and the output port registers
u_class        knr_class_buffer  region classes
u_stats        knr_stats         patch sums, histograms, tile levels; ``u_patch_sums``, ``u_tile_hist``
u_grid         knr_grid          grid buffers, their arbitration, regularization and swap
u_csr          knr_csr           four-phase handshake in ``clk_csr``, register file in ``clk_pix``
=============  ================  =====================================================================

The level-one lane takes at most one coefficient a cycle (HL in even slots at one every other cycle, LH and HH alternating in odd slots) and the level-two lane one every other cycle. The detail store takes the shrunk level-one coefficients of real rows only. Level-one synthesis reads HL in its even slots and LH and HH in its odd slots, and its odd slots start ``P`` cycles after its even ones, since level two feeds only the even ones.

Threshold path
~~~~~~~~~~~~~~

From a coefficient's arrival at the lane to its registered shrunk value, a lane takes 10 cycles, its input register (stage 0) and output register (stage 9) included, within the 21 that the delay matching of the tone mapper and the frame metadata allows. The grid values around the coefficient are read from the lane's own window registers, which a fetcher refills from the active grid SRAM, so the SRAM read is never on the path.

The window holds four grid rows for each of the (at most) 12 grid columns that the stripe reaches. The vertical weights depend only on the coefficient row, so a column engine in the lane interpolates each window column vertically once per coefficient row, one grid value a cycle, and keeps the 12 results as column values. It prepares row ``y + step`` while the high row of ``y`` passes and rewrites a column only once that row has moved past it, so the coefficients of every row find their column values ready. The result equals the model's interpolation bit for bit, because each column value is exactly the model's ``v`` for that row. An assertion checks, for every coefficient, that the column values it reads were computed for its own row.

======  ====================================================================
stage   work
======  ====================================================================
0       horizontal phase and its four weights looked up from the
        column at the lane input, registered with the coordinates
1       window column and class look-up from the coordinates; four
        column values selected
2-3     horizontal products, in two halves, rounded
4       sum of four products, clamp at zero, or ``DEFAULT_SIGMA``
5-6     class gain product, rounding and saturation
7-8     band constant product, rounding and saturation
9       magnitude, shrunk value registered (LL passes unchanged)
======  ====================================================================

The coefficient waits beside these stages in a delay line of the same length.

Every pipeline stage of the lanes and the lifting filters ends with a worst setup slack between 0 and 190 ps at the slow corner. A stage's registers carry the stage in their name (``stage<N>_``), so the routed timing can be grouped by stage. The lanes' column engine is a pipeline of its own, and its operand, product, term and sum registers (``engine_grid``, ``engine_product``, ``engine_term``, ``engine_sum``, with their valid, column and tap bits) are stages too, since each holds one grid value for one cycle. The registers below hold values for many coefficients and are storage, not stages, so they are left out of that window.

==============================================  ================================================
storage                                          why
==============================================  ================================================
vertical filters' column words between SRAM      line state, read once per column per line
accesses
detail store staging words                       sixteen coefficients collected for one SRAM word
lane grid window, column values and row         grid values, their vertical interpolation and the
weights                                          vertical weights, held for the current row
class buffer                                     classes of four block rows
stripe descriptor, register file                 static during a stripe
window fetcher, row and slot counters, row       control state that holds for a whole row or
conditions, phase and parity bits                column and paces the pipeline
==============================================  ================================================

The stripe position counters, sigma values and band thresholds that fan out along the whole block are single registers in the RTL with a keep attribute, so that synthesis does not merge them. The flow clones them from placed timing.

Clocks, resets and test
-----------------------

``clk_pix`` (943 ps) clocks everything but the register port's handshake, which runs on ``clk_csr`` (10 ns). The two are asynchronous. There is no divided or generated clock. In the ``shift`` mode both clocks run at 10 ns.

``rst_pix_n`` and ``rst_csr_n`` are active low and asynchronous at the port. Each passes a two-stage synchronizer of plain flops in its own domain and then resets that domain synchronously, because no ASAP7 scan flop has an asynchronous reset. A reset must be held for at least four cycles of its own clock. Datapath registers carry no reset. Control registers, valid bits, counters and state machines do.

Each unit's clock is gated by a ``knr_clock_gate`` on its busy signal, and each SRAM's clock by the OR of its users' requests. Every clock gate of a domain is also enabled while that domain's synchronized reset is asserted, so a gated unit sees the reset.

Every flop is a scan flop. The flow stitches 16 chains after global placement, once each group of registers has its clock leaf driver (see Clock tree). A chain takes the flops of one leaf in a row, each time the nearest one left, and goes from leaf to leaf along its band, so that only the links between two leaves see clock skew. Chains 0 to 14 hold ``clk_pix`` flops and chain 15 holds the ``clk_csr`` flops, so no chain mixes clocks, and no chain ends on a synchronizer's first stage. ASAP7's scan flop has only an inverted output, so the chains invert. Each clock gate's test enable is tied to ``scan_en``.

Floorplan
---------

The outline is a rectangle of about 3:1 with its long edges north and south, against the tone mapper and the demosaic block. It was sized once, from the synthesis of the frozen RTL: the cell area after the scan swap (15,616 um2) plus the 13,077 um2 of SRAMs, divided by 0.54, gives a core of 53,255 um2, which at 3:1 in whole rows and sites is 399.276 x 133.380 um. A margin of 2.16 um on every side makes the die 403.596 x 137.700 um (55,575 um2). These numbers are fixed in the floorplan settings, because the outline is what the SoC reserves, so a later synthesis changes the utilization, not the outline.

The nine SRAMs stand in one row against the north core edge, ordered by the data flow from west to east. Each SRAM turns its pin edge towards the logic channel that uses it.

=======  ============================  ==========================================  ===================
channel  SRAM on its west, pins east   logic                                       SRAM on its east,
                                                                                   pins west
=======  ============================  ==========================================  ===================
1        ``u_tile_hist`` over          statistics, level-one analysis              ``u_l1a_line``
         ``u_patch_sums``
2        ``u_grid0``                   both lanes, grid unit, class buffer         ``u_grid1``
3        ``u_l2_line``                 level-two analysis and synthesis            ``u_detail0``
4        ``u_detail1``                 detail store read side, level-one           ``u_l1s_line``
                                       synthesis, output
=======  ============================  ==========================================  ===================

The pixel inputs are on the south edge below channel 1 and the pixel outputs on the north edge above channel 4. The region classes enter on the west edge, and the register port, its clock and reset and the scan ports are on the east edge. ``clk_pix`` and ``rst_pix_n`` enter at the middle of the south edge. Rows beside an SRAM are at least 14 um long, so that taps fit.

Signals route on M2 to M7, and the supply uses M8 and M9 only, apart from the via stacks that reach down to the rails and the SRAM pins. The M9 straps are the block's supply pins.

Power grid
----------

The grid is a mesh of M9 straps and M8 lines over the whole core, with these parts.

==================  ==========================================================================
part                shape
==================  ==========================================================================
rails               M1 and M2 at every row edge, 18 nm wide, joined by V1 along their length
M9 straps           vertical, 1.6 um wide, VDD and VSS alternating every 2.7 um (5.4 um
                    pitch for each rail), over logic and SRAMs alike
rail stacks         one cut of V2 to V8 at every crossing of a rail with a strap of its net
M8 lines            horizontal, 0.2 um wide, one over every rail position across the whole
                    core, each of the rail's net, so the stacks of that net pass through it;
                    over the SRAMs a line is cut 50 nm clear of every stack pad that it does
                    not cover
M8 to M9            the stack's V8 where a rail stack stands, and an array of up to four V8
                    cuts at every other crossing of a line with a strap of its net
SRAM stacks         V4 to V8 from every M4 supply pin to every strap of its net that crosses
                    it, one row of up to four cuts along the pin at a 114 nm cut pitch
==================  ==========================================================================

The sizes come from the current at SS. Run r08 drew 78.9 mW on the workload, of which 37.6 mW in the cells and 41.3 mW in the SRAMs (the specification's 34 mW plus each SRAM model's own power), so 125 mA flows in each rail at 0.63 V. The drop may take 18.9 mV (3%). It is shared out as about 10 mV in the mesh from the bumps, 4 mV in the stacks and 2 mV along the rails, with the rest as margin. The sheet and cut resistances are those of the kit's extraction rules: 0.40 ohm a square on M7 to M9, 0.83 and 1.27 on M2 and M1, 17.2 ohm a cut for V1 to V3, 11.8 for V4 and V5, 8.2 for V6 and V7 and 6.3 for V8.

=====================  =====================================================  ==============
element                figure                                                 drop
=====================  =====================================================  ==============
mesh                   M9 straps per rail 0.40 x 5.4 / 1.6 = 1.35 ohm a       about 10 mV
                       square north to south, M8 lines 0.40 x 0.54 / 0.2 =
                       1.08 east to west. The bumps of a rail carry 10 to
                       16 mA each, and the die corners lie 70 to 80 um from
                       the nearest bump of each rail. A resistive solve of
                       the straps and lines alone gives 6.5 mV for an even
                       load and up to 9.9 mV with the SRAM current in a
                       band along the north edge
rail stack             80 ohm for one stack of V2 to V8. The cells draw       0.4 mV, 2 mV
                       about 1.5 uA/um2, so a rail carries 0.8 uA/um and      where the cells
                       a stack feeds 5.4 um of it (4.4 uA)                    draw five times
                                                                              the mean
rail                   28 ohm/um for M1 and M2 together, fed every 5.4 um:    0.1 mV
                       0.8 uA/um x 28 x 5.4^2 / 8
SRAM pins              at least one strap of each rail crosses even the       under 1 mV
                       8.36 um register file, and a 256-word SRAM takes
                       six straps of each rail across its 19 or 55 pins
=====================  =====================================================  ==============

A wide M8 strap would cover the rails of the other net along their whole length and cut them off, because rails and M8 both run east to west. An M8 line over every rail position avoids that. Its lines stand 70 nm apart, which meets the technology's M8 spacing of 40 nm but not the deck's spacing rules for long M8 edges (up to 1 um). The sign-off counts those rules among the classes that stock blocks break too, and no M8 grid at the rail pitch can meet them. The M9 straps stay below 1.805 um, where the technology asks for two cuts. The vertical layers of a rail stack sit on their routing tracks and its horizontal layers on the rail, so each cut is enclosed by the metal above and below it and M5 and M7 do not bend. The stacks to the SRAM pins use a cut pitch of 114 nm, which keeps V6 and V8 cuts apart, and at most four cuts, which keeps their M7 within 640 nm.

The IR analysis feeds each rail from the SoC's bumps at the slow corner. The bumps stand on a 50 um grid, with as many rows and columns as fit a whole 16 um pad inside the die (8 by 3 on this outline), and the array is centred on the die, so the middle row runs through the centre and the middle of the die falls between the fourth and fifth column. VDD and VSS alternate along every row and column, with VDD at the south-west bump. Each bump feeds every M9 strap of its rail that lies at least partly under its pad, at the middle of the overlap. ``scripts/feed_points.py`` writes these points for the sign-off configuration from the power grid. The block's drop adds to the drop in the SoC's bumps and package. The specification's 3% is the block's own limit from its bumps, and the integration notes state the block's measured drop, so that the SoC can budget its own share on top. Another registration of the bump grid moves the block's drop, and the integration notes tell the integrator how to recompute it. The SRAMs' powers rest on their typical view, so the drop figures are estimates.

Clock tree
----------

``clk_pix`` drives a trunk along the south strip with a tap into each channel. Below each tap, every clock gate is copied for each group of up to 32 of its registers within 40 um, and ungated registers get a buffer for each such group; these leaf drivers are placed before the scan stitching. The SRAM clock pins hang on the register tree, not on a separate macro tree. An SRAM input holds for 50 ps at every corner, more than a register's clock-to-output at FF, so an SRAM clocked with the registers that write it misses hold on every input. Each SRAM's gate therefore moves up its channel's tree, one buffer level at a time, while its inputs miss hold by less than 10 ps of margin and as long as their setup slack keeps the repair's margin of 20 ps. The SRAM is then clocked ahead of its writing registers, and its read paths gain what its inputs lose.

Sizing
------

The first synthesis counts the cells of the whole design at ``STRIPE_WIDTH_MAX = 512``. The parameter is then set within 384 to 512 to come nearest 50,000 cells. Because every line store is an SRAM, the count moves little with the width, and a width below 512 is taken only if 4K100 is shown again at that width. The result is recorded in the run table.
