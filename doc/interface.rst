Interface
=========

This note gives what is seen at the ports and registers of ``pfp_top`` and of the hardened partition ``pfp_part``. Function and formats are in the specification. All core-side ports are sampled on the rising edge of ``core_clk`` and all register-port signals on the rising edge of ``apb_pclk``. Active-low resets end in ``_n``; every other control is active high.

Top level ports
---------------

=================== ==== ===== ============================================================
Port                Dir  Width Description
=================== ==== ===== ============================================================
``core_clk``        in   1     Core clock, 952 ps
``core_rst_n``      in   1     Core reset, asynchronous assertion, low active
``pix_data``        in   256   Pixel stream k in bits 32k+31:32k; bits 15:0 of a stream are
                               group 0, bits 31:16 group 1
``pix_valid``       in   8     Beat valid, one bit per stream
``pix_sol``         in   8     First beat of a row, with ``pix_valid``
``pix_sof``         in   8     First beat of row 0 of a frame, with ``pix_sol``
``axis_tdata``      out  128   Counts, strip k in bits 16k+15:16k (column 2j in the low byte)
``axis_tvalid``     out  1     AXI4-Stream valid
``axis_tready``     in   1     AXI4-Stream ready
``axis_tlast``      out  1     Beat 63 of a row
``axis_tuser``      out  2     Bit 0: row 0 of a frame. Bit 1: some strip of the row is missing
                               or malformed, or (on row 0) the previous frame was cut
``apb_pclk``        in   1     Register clock, 10 ns, asynchronous to ``core_clk``
``apb_presetn``     in   1     Register reset, asynchronous assertion, low active
``apb_psel``        in   1     APB3 select
``apb_penable``     in   1     APB3 enable
``apb_pwrite``      in   1     APB3 write
``apb_paddr``       in   12    Byte address, bits 1:0 ignored
``apb_pwdata``      in   32    Write data
``apb_prdata``      out  32    Read data
``apb_pready``      out  1     Low while the register port is in reset, else high
``apb_pslverr``     out  1     Error response (see Registers)
``scan_en``         in   1     Scan shift enable
``test_mode``       in   1     Test mode: reset synchronizers bypassed
``scan_in``         in   36    Chains 4k to 4k+3 are partition k; 32 to 34 the top's core
                               chains; 35 the top's register chain
``scan_out``        out  36    Chain outputs, numbered as ``scan_in``
=================== ==== ===== ============================================================

Partition ports
---------------

Every partition port is registered next to its pin. Inputs are driven by registers of the top, and outputs are captured by registers of the top.

=================== ==== ===== ============================================================
Port                Dir  Width Description
=================== ==== ===== ============================================================
``core_clk``        in   1     Core clock
``core_rst_n``      in   1     Synchronous reset, low active
``pix_data``        in   32    Lane pair of the admitted row, as at the top
``pix_valid``       in   1     Beat valid inside a row
``pix_sol``         in   1     Row start, with the row's first beat
``pix_row``         in   9     Common row number, with ``pix_sol``
``pix_frame``       in   4     Frame tag, with ``pix_sol`` and with ``pix_sof``
``pix_sof``         in   1     Frame open event (one clock), sent to every partition
``pix_apply``       in   1     With ``pix_sof``: this frame takes the committed settings
``pix_cut``         in   1     With ``pix_sof``: the previous admitted frame was cut
``pix_eof``         in   1     Frame end event (one clock): no further row of the open
                               frame follows. With ``pix_sof`` on the same clock, it
                               ends the frame opened before.
``cnt_data``        out  16    Counts of columns 2j (bits 7:0) and 2j+1 (bits 15:8)
``cnt_valid``       out  1     Count beat valid
``cnt_ready``       in   1     Count beat accepted when high with ``cnt_valid``. While
                               ``cnt_valid`` is high and ``cnt_ready`` low, the beat and
                               its fields hold.
``cnt_last``        out  1     Beat 63 of the row
``cnt_first``       out  1     Row 0 of a frame
``cnt_flag``        out  1     Row malformed, or row 0 of a frame that follows a cut frame
``cnt_frame``       out  4     Frame tag of the row
``cnt_row``         out  9     Row number
``cfg_valid``       in   1     Settings write strobe
``cfg_addr``        in   3     Settings register (table below)
``cfg_data``        in   16    Settings value
``sts_rows``        out  5     Row buffer occupancy in rows (0 to 16)
``sts_pending``     out  1     An applied settings set has not yet reached every stage
``sts_held``        out  3     Number of baseline units that held their baseline this clock
``scan_en``         in   1     Scan shift enable
``test_mode``       in   1     Test mode
``scan_in``         in   4     Chain inputs
``scan_out``        out  4     Chain outputs (tied low in the RTL, connected by scan insertion)
=================== ==== ===== ============================================================

Settings write bus addresses:

======== ===================== =====================================
cfg_addr Setting               Bits used
======== ===================== =====================================
0        ``HIT_THRESHOLD``     15:0, unsigned ADU
1        ``CLUSTER_THRESHOLD`` 15:0, signed ADU
2        ``ENERGY_RECIP``      15:0, unsigned, 16 fraction bits
3        ``FILTER``            2:0 shift, 15:8 clamp in ADU
4        ``MIN_COUNT``         7:0
5 to 7   reserved              ignored
======== ===================== =====================================

Registers
---------

The register port is APB3 on ``apb_pclk`` with no wait states: ``apb_pready`` is high except during the register reset. Addresses are byte addresses of 32-bit registers. A write to a read-only register, an access to an unmapped address, and a ``COMMIT`` write while a commit is busy are answered with ``apb_pslverr`` and change nothing. Unused bits read as 0.

======= ===================== ====== =========== ==================================================
Address Register              Access Reset       Fields
======= ===================== ====== =========== ==================================================
0x000   ``ID``                RO     0x50465031  Design identifier
0x004   ``CTRL``              RW     0x01FF0000  0 ``ENABLE``; 24:16 ``FRAME_ROWS`` - 1
0x008   ``COMMIT``            RW     0           write 0: 1 starts a commit; read 0: busy,
                                                 1: applied set still pending in some partition
0x010   ``HIT_THRESHOLD``     RW     0x0040      15:0 unsigned ADU
0x014   ``CLUSTER_THRESHOLD`` RW     0x0020      15:0 signed ADU
0x018   ``ENERGY_RECIP``      RW     0x0100      15:0 unsigned, 16 fraction bits
0x01C   ``FILTER``            RW     0x8003      2:0 ``SHIFT``; 15:8 ``CLAMP`` in ADU
0x020   ``MIN_COUNT``         RW     0x10        7:0
0x040   ``STATUS``            W1C    0           sticky, see below
0x044   ``FRAMES``            RO/WC  0           admitted frames
0x048   ``FRAMES_CUT``        RO/WC  0           admitted frames cut by overload
0x04C   ``FRAMES_DROPPED``    RO/WC  0           frames refused at their opening window
0x050   ``STRIPS_MISSING``    RO/WC  0           strip slices filled with zeros by the merge
0x054   ``ROWS_REJECTED``     RO/WC  0           stream rows not forwarded (format or skew)
0x058   ``SEGMENTS_HELD``     RO/WC  0           segments whose baseline was held
======= ===================== ====== =========== ==================================================

Registers 0x004 to 0x020 are the staging registers. They read back what was written, and take effect only through a commit. The reset values in the table are also the reset values of the core's active settings. The counters are 16 bits wide and stop at 0xFFFF. A write of any value to a counter clears it.

``STATUS`` bits, each set by its event and cleared by writing 1:

=== ================ ============================================================
Bit Name             Event
=== ================ ============================================================
0   ``CUT``          an admitted frame was cut by overload
1   ``DROPPED``      a frame was refused at its opening window
2   ``SKEW``         a stream row started outside the skew bound
3   ``FORMAT``       a stream row had a format error
4   ``MISSING``      the merge filled a strip slice with zeros
5   ``SHORT_FRAME``  a frame ended early on a new ``pix_sof``
6   ``HELD``         a baseline was held
=== ================ ============================================================

Requests that meet
------------------

============================================== ============================================================
Case                                           Outcome
============================================== ============================================================
APB write to a staging register while a        Accepted. It changes the staging register only, so it goes
commit is busy                                 with the next commit, never with the one in flight.
``COMMIT`` write while busy                    Ignored, with ``apb_pslverr``.
Two commits before any frame applies the first The second replaces the first in the shadow registers. The
                                               first set is never used.
Commit while an applied set is pending         The core holds the request until every partition has loaded
                                               the earlier set (``COMMIT`` stays busy), then broadcasts.
Clear of a status bit or counter in the clock  The event wins: the clear takes the value seen when the
its event occurs                               request reaches the core, and the new event is counted.
Window memory read and write of one address    Never happens: the write of a word lags its read by two or
                                               more clocks and goes to the slot being retired.
Row buffer write and read in one clock         The write wins, the read waits for a free clock.
Core reset during a commit                     If the core had not acknowledged the commit, it takes it
                                               again from the start after the reset, and ``COMMIT`` stays
                                               busy until then. If it had, the commit ends and the
                                               settings are at their reset values until the next commit.
``COMMIT`` write during a core reset           Accepted. The core takes it once it leaves reset.
Register reset during a commit                 The request is withdrawn, and ``COMMIT`` reads 0 after the
                                               reset. If the core had already copied the set, the set is
                                               broadcast and applied, else the commit never happens.
Core reset during a status copy                The copy completes, with the snapshot taken before the
                                               reset or one taken after it. Counters read 0 once a copy
                                               taken after the reset has arrived.
Register reset during a status copy            The copies read 0 until the first copy after the reset.
                                               Clears that the core had not taken are lost.
``axis_tready`` low during a row               Beats are held, ``axis_tvalid`` stays high.
============================================== ============================================================
