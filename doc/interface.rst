Kuopio-NR interface
===================

This document gives everything that can be seen at the block's ports and registers. The specification gives the arithmetic and the timing rules that it refers to.

Ports
-----

Every input and output is registered at the port inside the block.

==================  ===  =====  ==========  ==========================================================
port                dir  width  clock       meaning
==================  ===  =====  ==========  ==========================================================
``clk_pix``         in   1                  pixel clock, 943 ps
``rst_pix_n``       in   1      async       pixel-domain reset, active low, at least four cycles
``s_axis_tdata``    in   12     clk_pix     input pixel
``s_axis_tvalid``   in   1      clk_pix     input pixel valid
``s_axis_tuser``    in   1      clk_pix     first pixel of a frame
``s_axis_tlast``    in   1      clk_pix     last pixel of a line
``m_axis_tdata``    out  12     clk_pix     output pixel
``m_axis_tvalid``   out  1      clk_pix     output pixel valid
``m_axis_tuser``    out  1      clk_pix     first output pixel of a frame
``m_axis_tlast``    out  1      clk_pix     last output pixel of a line
``region_data``     in   4      clk_pix     region class of one 16x16 block
``region_user``     in   1      clk_pix     first class of a frame
``region_valid``    in   1      clk_pix     class valid
``region_ready``    out  1      clk_pix     class taken when valid and ready are both high
``clk_csr``         in   1                  register port clock, 10 ns, asynchronous to ``clk_pix``
``rst_csr_n``       in   1      async       register-port reset, active low, at least four cycles
``csr_req``         in   1      clk_csr     request, four-phase
``csr_we``          in   1      clk_csr     write when high, read when low
``csr_addr``        in   8      clk_csr     register index
``csr_wdata``       in   32     clk_csr     write data
``csr_ack``         out  1      clk_csr     acknowledge, four-phase
``csr_rdata``       out  32     clk_csr     read data, valid while ``csr_ack`` is high
``scan_en``         in   1      both        scan shift enable, low in functional mode
``scan_in``         in   16     both        scan chain inputs; chain 15 is on ``clk_csr``
``scan_out``        out  16     both        scan chain outputs
==================  ===  =====  ==========  ==========================================================

Pixel streams
-------------

Both pixel ports are AXI4-Stream without TREADY, in a narrower form than that protocol allows. Within a stripe, ``s_axis_tvalid`` is high for exactly ``W`` cycles a line, the lines start exactly ``P`` cycles apart, ``s_axis_tlast`` is high on the last pixel of each line, and ``s_axis_tuser`` is high on the first pixel of a frame only. The first pixel of a stripe is the first valid beat while the block is idle. You must leave at least ``(H + 26) * P`` cycles from the first pixel of one stripe to the first pixel of the next, which covers the stripe's tail. The specification gives the limits of ``W``, ``P`` and ``H``. A frame whose width or height differs from the frame before must follow a reset of the pixel domain.

The output carries the same stripe, line for line, with the same ``W`` and ``P``. Output line ``j`` starts exactly ``24 * P + 125`` cycles after input line ``j`` started. ``m_axis_tvalid`` is high for the ``W`` pixels of a line, ``m_axis_tlast`` on the last of them, and ``m_axis_tuser`` on the first pixel of the first line of a stripe that began a frame.

========================================================  =====================================================
event at the input                                        outcome
========================================================  =====================================================
``s_axis_tvalid`` low in a sampled cycle                  the pixel is taken as 0, ``CADENCE_ERR`` is set
``s_axis_tlast`` high on any but the last pixel, or low   ``CADENCE_ERR`` is set; the line is kept
on the last pixel
a valid beat outside the sampled cycles of a busy block   the beat is dropped, ``CADENCE_ERR`` is set
first pixel of a stripe after a stripe whose core ended   the stripe starts a frame all the same, and
at the frame width, with ``s_axis_tuser`` low             ``SOF_MISSING`` is set
``s_axis_tuser`` high on the first pixel of any stripe    the stripe starts a frame
valid beats after a reset of the pixel domain             dropped until a beat with ``s_axis_tuser`` high, without
                                                          ``CADENCE_ERR``
========================================================  =====================================================

Region classes
--------------

Classes use a valid/ready handshake on ``clk_pix``. The segmentation engine sends ``W / 16`` classes a block row, ``ceil(H / 16)`` block rows a stripe, in the order of the stripe's blocks, and raises ``region_user`` with the first class of each frame. The block accepts the classes of a stripe from its first pixel on, and holds up to four block rows. The last class of block row ``b`` must be taken no later than the ``clk_pix`` edge that samples the first pixel of input line ``16b + 4``. A late block row takes ``DEFAULT_CLASS`` for the whole stripe, its late classes are taken and discarded, and ``CLASS_UNDERRUN`` is set. Classes that a stripe is still owed when the next stripe starts are taken and discarded before the next stripe's own. While no stripe runs and no class is offered, ``region_ready`` keeps its value.

After a reset of the pixel domain, the block counts nothing that came before. It takes and discards classes until one with ``region_user`` high arrives, and leaves that one waiting with ``region_ready`` low. That class belongs to the first frame that the block starts after the reset, however late it comes. If it arrives before that frame starts, it waits and is taken four cycles after the frame's first pixel. If it arrives later, it is taken within four cycles as the frame's first class, and the classes still owed to the stripes that have ended since the frame started are taken and discarded before those of the running stripe, as in a stream in step. A block row whose deadline passed before the marked class was taken takes ``DEFAULT_CLASS`` for its stripe without setting ``CLASS_UNDERRUN``, and until then every block takes ``DEFAULT_CLASS``. A stripe whose first pixel comes within the three ``clk_pix`` cycles in which the reset ends can be dropped, and a frame that it would start is then not started by the block: the engine must send no marked class for such a frame, nor for a frame that started before the reset, since the block would pair it with the next frame that it starts. The count of classes owed saturates at 65,535, 1.77 frames of the 4K100 stripes, and a marked class that comes later leaves the stream out of step until the next reset of the pixel domain.

Register port
-------------

The register port is a four-phase handshake on ``clk_csr``. You hold ``csr_we``, ``csr_addr`` and ``csr_wdata`` stable and raise ``csr_req``. The block performs the access in the pixel domain and raises ``csr_ack``, with ``csr_rdata`` valid for a read. You then drop ``csr_req``, and the block drops ``csr_ack``. You must not raise ``csr_req`` again until ``csr_ack`` is low. A write has taken effect in the register file when ``csr_ack`` rises. ``csr_rdata`` is zero after a write. An access to an unlisted index reads zero and writes nothing.

Registers
---------

=====  =================  =====  ============  ===============================================================
index  name               bits   reset         meaning
=====  =================  =====  ============  ===============================================================
0x00   ``ID``             31:0   0x4B4E5201    block identity, read only
0x01   ``STATUS``         see    0             status, see below
0x04   ``STRIPE_X``       11:0   0             x offset of the next stripe, a multiple of 16
0x05   ``STRIPE_WIDTH``   9:0    64            width ``W`` of the next stripe
0x06   ``CORE_COLUMNS``   11:0   0             first core column, frame coordinates
                          27:16  64            end of the core, exclusive
0x07   ``FRAME_SIZE``     11:0   64            frame width
                          27:16  16            frame height ``H``
0x08   ``LINE_PERIOD``    12:0   160           line period ``P``; a write arms the descriptor
0x10   ``DEFAULT_SIGMA``  15:0   64            sigma without a valid grid, pixel units with 4 fractional bits
0x11   ``FLAT_LIMIT``     23:0   2048          largest patch variance counted as flat
0x12   ``DEFAULT_CLASS``  3:0    0             class of a block whose class is missing
0x18   ``BAND_L1_HL``     15:0   194           band constant, level one HL, 10 fractional bits
0x19   ``BAND_L1_LH``     15:0   194           band constant, level one LH
0x1A   ``BAND_L1_HH``     15:0   249           band constant, level one HH
0x1C   ``BAND_L2_HL``     15:0   153           band constant, level two HL
0x1D   ``BAND_L2_LH``     15:0   153           band constant, level two LH
0x1E   ``BAND_L2_HH``     15:0   215           band constant, level two HH
0x20   ``CLASS_GAIN_0``   11:0   1024          gain of region class 0, 10 fractional bits
...    ...                                     one register a class
0x2F   ``CLASS_GAIN_15``  11:0   1024          gain of region class 15
=====  =================  =====  ============  ===============================================================

Bits that a register does not list (for example ``CORE_COLUMNS[15:12]`` and ``STATUS`` bit 7) read as zero, and writes to them are ignored.

The ``STATUS`` bits 0 to 6 are sticky. A write of 1 to one of them clears it, and a write of 0 leaves it. Bits 8 to 11 are read only.

===  ==================  ===============================================================================
bit  name                set when
===  ==================  ===============================================================================
0    ``COMMITTED``       an armed descriptor was committed at the first pixel of a stripe
1    ``DESC_MISSING``    a stripe started with no armed descriptor and ran with the previous one
2    ``DESC_ERR``        a descriptor that breaks a rule of the specification was committed, and not again
                         when a later stripe reuses it under ``DESC_MISSING``
3    ``CADENCE_ERR``     an input beat broke the line cadence (see the pixel stream table)
4    ``SOF_MISSING``     a frame's first stripe started without ``s_axis_tuser``
5    ``CLASS_UNDERRUN``  a block row of classes was late
6    ``GRID_LATE``       a frame started while the grid regularization was running
8    ``GRID_VALID``      the lanes use the measured grid (clear after a reset of the pixel domain)
9    ``BUSY``            a stripe is in progress, its tail included
10   ``ARMED``           a descriptor is armed
11   ``CLASS_SYNC``      high from a reset of the pixel domain until the block pairs a class with
                         ``region_user`` with its frame
===  ==================  ===============================================================================

Where requests meet
-------------------

==========================================================  ==============================================================
case                                                        outcome
==========================================================  ==============================================================
descriptor write during a stripe                            goes to the shadow registers only; the running stripe keeps
                                                            its committed copy
write to ``LINE_PERIOD`` in the same cycle as the first     the write arms the set for the following stripe; the
pixel of a stripe                                           commit in that cycle takes the set as it was armed before
other descriptor writes after ``LINE_PERIOD``, before the   they change the armed set, and the commit takes them
commit
a stripe starts with no armed set                           ``DESC_MISSING``; the previous committed set is used again,
                                                            which after a reset of the pixel domain holds the descriptor
                                                            registers' reset values
threshold register write (``DEFAULT_SIGMA`` to              takes effect for the coefficients that reach the lanes after
``CLASS_GAIN_15``) during a stripe                          the acknowledge; which of a running stripe's coefficients see
                                                            the old value is not specified, so write them between frames
``DEFAULT_SIGMA`` write during the grid regularization      the regularization keeps the value it sampled at its start
``STATUS`` clear in the same cycle as a new event           the event wins and the bit stays set
==========================================================  ==============================================================

Resets
------

A reset of one domain alone affects only that domain. No port accepts a transfer while the logic behind it is in reset.

``rst_pix_n`` returns the whole pixel domain to its reset state. The register file takes its reset values, the status bits and the grid-valid bit clear, the stripe in progress is dropped, and ``m_axis_tvalid`` and ``region_ready`` go low. The reset ends at the ports within three ``clk_pix`` cycles after ``rst_pix_n`` rises, and a stripe whose first pixel comes before then can be dropped. After the reset, the block drops input beats until one with ``s_axis_tuser`` high starts a frame, and it resynchronizes the class stream on ``region_user`` as the specification describes. A register request that arrives during the reset is acknowledged after the reset ends, and it acts on the reset register file. A read that the pixel domain served before the reset began returns the value from before the reset, even when ``csr_ack`` rises during the reset.

``rst_csr_n`` returns the handshake to idle with ``csr_ack`` low and leaves the register file as it is. A write whose request had already reached the pixel domain takes effect; the others do not. A request raised in the first cycle after the reset ends is served normally.

At power-up both resets must be asserted, and ``rst_pix_n`` must stay low until ``rst_csr_n`` has been low for at least four cycles of ``clk_csr``. The request level of the register port powers up at a random value and is cleared only by the register-port reset, so a pixel domain that leaves reset first can take a spurious write with a random address and data. Later resets of either domain alone have no such order.
