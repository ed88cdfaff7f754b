Augite-PFP specification
========================

Augite-PFP is the photon-counting frame processor of one detector module. It takes the 512 x 1024 frame from the readout tier as eight 32-bit pixel streams, removes the common-mode offset and the slow baseline drift of each readout group, finds photon clusters, and sends an 8-bit photon count for every pixel on one 128-bit AXI4-Stream. The core runs at 1.05 GHz (952 ps) on ASAP7. The design is eight copies of the hardened partition ``pfp_part`` under the top ``pfp_top``. Ports and registers are listed in the interface note.

Frame and row format
--------------------

A frame has ``FRAME_ROWS`` rows (1 to 512, default 512). Stream k carries strip k, which is columns 128k to 128k+127 of the frame. Each beat of a stream carries one pixel of each 64-column readout group: bits 15:0 are strip column i (group 0) and bits 31:16 are strip column 64+i (group 1), for beat i = 0 to 63. Pixels are signed 16-bit ADU, with pedestal and gain already removed.

- A row is 64 beats on 64 consecutive clocks with ``pix_valid`` high. ``pix_sol`` marks beat 0, and ``pix_sof`` also marks beat 0 of row 0.
- At least 8 idle clocks separate two rows of one stream, so a row starts at most every 72 clocks. A frame of 512 rows takes 36,864 clocks (28.5 kHz at 1.05 GHz).
- The streams of one row may be skewed by up to ``SKEW_MAX`` = 4 clocks.

Numeric formats
---------------

================================ ======================================================
Quantity                         Format
================================ ======================================================
pixel x                          signed 16 bit, ADU
baseline b4                      signed 20 bit, 1/16 ADU (reset value 0)
segment sum                      signed 24 bit
segment count                    unsigned 8 bit (0 to 128)
reciprocal recip(n)              unsigned 16 bit, floor((65536 + n) / (2n)), n = 1 to 128
row mean m4                      signed 20 bit, 1/16 ADU, saturated
subtrahend                       signed 16 bit, ADU
corrected pixel y                signed 16 bit, saturated
cluster sum S                    signed 20 bit
count                            unsigned 8 bit, saturated
================================ ======================================================

Saturation means clamping to the format's range. ``>>>`` is an arithmetic shift right (rounding toward minus infinity).

First pass
----------

The first pass runs once for each admitted row, on both lanes in parallel. For pixel x at beat i of lane L, with the baseline b4 of the segment that holds it:

- The pixel is a hit when 16x - b4 > 16 ``HIT_THRESHOLD``.
- A beat with ``pix_valid`` low inside a row reads as x = 0 in both passes, is never a hit, is excluded from the sum and the count, and marks the row malformed.
- The dilated mask of beat i is the OR of the hits at beats i-1, i and i+1 of this row and of the row above, in the same lane. Beats below 0 or above 63 are absent. The row above is present only when the partition's previous admitted row is of the same frame (no ``pix_sof`` came between the two) and has the row number one lower. Otherwise it reads as no hits.
- Every pixel outside the mask is photon-free. The segment's sum is the sum of its photon-free pixels, and its count is their number.

Segments and baseline units
---------------------------

``BASELINE_UNITS`` (1, 2 or 4; 2 is built) baseline units share the strip. Each unit owns one segment of every row and keeps one baseline b4.

================ ===============================================================
Units            Segments of a row
================ ===============================================================
1                unit 0: both lanes, beats 0 to 63 (128 pixels)
2                unit L: lane L, beats 0 to 63
4                unit 2L: lane L beats 0 to 31; unit 2L+1: lane L beats 32 to 63
================ ===============================================================

At the end of a segment with sum s and count n, and with ``MIN_COUNT`` read as 1 when it is 0:

- When n >= ``MIN_COUNT``: m4 = sat20((s x recip(n) + 1024) >>> 11), d = m4 - b4, dc = d clamped to +-16 ``CLAMP``, and the new b4 = sat20(b4 + (dc >>> ``SHIFT``)). The segment's subtrahend is (m4 + 8) >>> 4.
- When n < ``MIN_COUNT`` (a segment covered by hits, count 0 included): b4 is held, the segment is counted as held in status, and the subtrahend is (b4 + 8) >>> 4 with the old b4.
- The subtrahend is clamped to 32767, because (m4 + 8) >>> 4 reaches 32768 for a segment of full-scale pixels.
- The new b4 is used by the first pass from the first beat of the next row of the same columns. This baseline loop is at most 9 clocks, from the first pass's compare of the segment's last pixel to the compare of the next segment's first pixel, so it fits the 8-clock row gap at every ``BASELINE_UNITS`` value.

Second pass
-----------

The second pass corrects each stored row and forms the counts. A corrected pixel is y = sat16(x - sub), where sub is the subtrahend of the pixel's segment in that row. The window is the whole 128-column strip, so columns 63 and 64 are neighbours.

For centre pixel (r, c) with value v, the neighbours are the eight pixels at rows r-1 to r+1 and columns c-1 to c+1. A neighbour is absent when its column is outside 0 to 127, or its row is not present. Row r-1 is present when it was stored before row r in the same frame. Row r+1 is present when the next row stored after r is row r+1 of the same frame. A frame tag repeats every 16 admitted frames, so the second pass tells frames apart by the flush pass that ends each one, not by the tag alone.

- (r, c) is a local maximum when v > y for every present neighbour before it in raster order ((r-1, c-1), (r-1, c), (r-1, c+1), (r, c-1)), v >= y for every present neighbour after it ((r, c+1), (r+1, c-1), (r+1, c), (r+1, c+1)), and v >= ``CLUSTER_THRESHOLD``.
- At a local maximum, S is the sum of v and its present neighbours, and the count is (S x ``ENERGY_RECIP`` + 32768) >>> 16, saturated to 0 to 255.
- Every other pixel gets count 0.

Each stored row gives exactly one output row, in the order stored. The pass that reads and corrects row n+1 also writes it into the window memory and produces the output of row n. The first row after a flush is a load-only pass with no output and has no row r-1. The end of a frame (``pix_eof``) adds a flush pass behind the last stored row, in which row r+1 is absent. A pass takes 64 clocks.

Partition buffers
-----------------

========================== ============================ ==============================================
Memory (macro)             Contents                     Use
========================== ============================ ==============================================
row buffer, two            16 rows of 64 raw pixels,    written 4 pixels a word as the row arrives,
(``fakeram_256x64``)       one buffer per group         read by the second pass; writes win, reads
                                                        take free cycles
window memory              two corrected rows of 128    32 writes and 64 reads a pass; a read and a
(``fakeregfile_64x64``)    pixels                       write never meet on one address in a cycle
count buffer               8 rows of 128 counts         16 writes and 16 reads a row
(``fakeregfile_128x64``)
========================== ============================ ==============================================

- The row buffer occupancy (``sts_rows``) counts rows that are being written or wait for their pass. A row arriving with 16 rows occupied is not stored, and its output row is missing.
- A pass starts only when a count-buffer row is free, so back-pressure on ``cnt_ready`` first fills the count buffer and then the row buffer.
- Every read result of a macro is registered before any arithmetic.
- A row-buffer write and read in one clock: the write wins and the read is retried on the next clock, which is always free. The window-memory write of a word lags its read by 3 clocks.
- The first pass and the baseline units process every row the partition receives, including a row refused because the row buffer is full. The row above, for dilation, is the previous received row.
- ``sts_rows`` counts a row from its ``pix_sol`` until its pass has read it from the row buffer.
- A count row is sent only when it is complete, and its buffer row is freed when its last beat has left.
- ``cnt_ready`` is the one partition input that is not registered at the pin. It enables the output and skid registers directly, because a registered ready cannot hold a refused beat at full rate.

Top level: frame control
------------------------

Each stream is registered in an input bank beside its pins. The frame controller beside the banks assigns every row a common frame tag and row number, and decides admission.

- Row windows. The first ``pix_sol`` of any stream while no window is open opens the window of a row. A stream whose ``pix_sol`` arrives in the window (on the opening clock or one of the next ``SKEW_MAX`` clocks) takes that row. A ``pix_sol`` that arrives later than ``SKEW_MAX`` clocks after the window opened and less than 72 - ``SKEW_MAX`` clocks after, is outside the skew bound: the row is not forwarded, and the stream is flagged in status.
- Frames. A window opened by a ``pix_sof`` opens a frame: the frame tag (4 bits) advances and the row number is 0. Every later window of the frame takes the next row number. After the window of row ``FRAME_ROWS`` - 1 closes, or when a ``pix_sof`` opens a window inside a frame (a short frame, counted in status), the frame ends and ``pix_eof`` is sent to every partition.
- Format. A stream's ``pix_sol`` less than 72 clocks after its previous one, a ``pix_sol`` without ``pix_sof`` while no frame is open, and a ``pix_sof`` that joins a window opened by a plain ``pix_sol`` (or the reverse) are format errors. The row is not forwarded, and the error is counted. If the stream's previous row is still being forwarded, it keeps the beat of the new ``pix_sol``, and its later beats read as not valid, so it is malformed. A row whose beats are not all valid is forwarded and marked malformed by the partition. ``pix_valid`` outside a row is ignored.
- From 5 to 67 clocks after a window opened, a row start that keeps the 72-clock spacing is a skew error, whatever its kind and whether a frame is open, and one that breaks it is a format error. Each rejected row is counted once.
- Admission. At each window, the row is admitted only when the frame is admitted and not cut, and every partition's row buffer holds fewer than ``HIGH_MARK`` = 12 rows. A frame is admitted at its opening window only when enable is set and every row buffer holds at most ``OPEN_MARK`` = 4 rows. Otherwise the whole frame is dropped and counted, nothing of it is sent, and no ``pix_eof`` follows.
- Cut. When an admitted frame's row is refused by ``HIGH_MARK``, the frame is cut from that row on: its later rows are dropped in every strip, ``pix_eof`` is sent at once, and the cut is counted. The next admitted frame carries ``pix_cut``, so its row 0 is flagged in ``axis_tuser[1]``. Because the decision is made when the window opens, no stream has started the first dropped row, and every strip ends at the same row.
- A ``pix_sol`` starts a row even when ``pix_valid`` is low on that beat, which only makes the row malformed. The 72-clock spacing counts from the stream's previous ``pix_sol``, rejected or not. When several streams start on one clock, the lowest-numbered stream that can open a window sets its kind. A plain ``pix_sol`` with no frame open, or one that fails the spacing, never opens a window.
- The frame tag advances only for admitted frames, so a tag counts admitted frames modulo 16. A dropped frame is still tracked for its row numbers, its end and short-frame detection.
- For every admitted row, the controller tells the merge which streams it was forwarded to, with the row's tag and number, and it tells the merge of every frame end.
- Admission reads ``sts_rows`` about two clocks old, and refuses until the first sample after reset.
- The partitions get ``pix_sof`` (with tag, ``pix_apply`` and ``pix_cut``) and ``pix_eof`` on the same clock. A forwarded row reaches its partition with its tag and number, ``SKEW_MAX`` + 4 clocks or less after its window opened. The controller registers its decision, and the banks hold the beats one clock for it, because a bank and the controller can be 400 um apart.

Top level: merge
----------------

Each partition's count rows pass through a FIFO at the top. The merge sends one output row at a time, as 64 beats.

- Each admitted row gives one output row, in the order of admission, and no row is sent twice. For each strip the merge counts the rows forwarded to it and not yet sent. It also knows the tag and number of the oldest of them when the strip had none pending before that row, or when only one is left.
- The next output row is the oldest among the FIFO heads and the known oldest rows. The merge chooses only when every strip with a pending row shows its head or knows its oldest row. A choice from a known row without a head also waits until every stream of the newest row window has joined. Tags are ordered by their distance from the tag of the last row chosen, so rows up to 15 admitted frames ahead of it are ordered right. With one-row frames and an output stall, the rows that one partition holds span at most 14 admitted frames (8 count rows, its centre row and the ``OPEN_MARK`` + 1 rows that a frame can find in its row buffer).
- A strip whose oldest pending row is the chosen row is waited for until its slice arrives. A partition sends row n with its next stored row, or with the flush at the end of the frame, so when a stream misses row n+1 its slice of row n comes one row window later or more. A strip with no pending row, or whose oldest pending row is a later one, has no slice for this row.
- A strip's only pending row is given up when, before its frame ends, 12 more rows of the same frame have been admitted without that stream's row, the slice has not arrived, and the merge has chosen that row and waits for the strip. The give-up therefore never comes before the rows ahead of it have been sent, whatever the output stalls. The strip has no slice for that row, and its slice is discarded when the next row or the frame end releases it. A stream that stops in the middle of a frame therefore holds the output for 12 rows, not until the frame ends, and the backlog stays below ``HIGH_MARK``. A row whose every slice was given up is sent with zeros in every strip.
- Each slice FIFO holds 8 beats, and ``cnt_ready`` is high while it holds at most 5, which covers the round trip to the partition.
- A strip with no slice reads as counts of zero, and every beat of the row has ``axis_tuser[1]``. ``axis_tuser[1]`` is also set when any slice carries ``cnt_flag``.
- Beat j is the concatenation of beat j of every strip. ``axis_tlast`` marks beat 63 and ``axis_tuser[0]`` every beat of row 0. ``axis_tdata``, ``axis_tlast`` and ``axis_tuser`` hold while ``axis_tvalid`` is high and ``axis_tready`` is low.
- A two-entry skid buffer drives the output, so ``axis_tready`` goes to a register first. At full input rate the output is busy 64 of 72 clocks.

Settings, commit and apply
--------------------------

The settings (``ENABLE``, ``FRAME_ROWS``, ``HIT_THRESHOLD``, ``CLUSTER_THRESHOLD``, ``ENERGY_RECIP``, ``FILTER``, ``MIN_COUNT``) are written into staging registers in the ``apb_pclk`` domain. They take effect only through a commit.

- A write of 1 to ``COMMIT`` bit 0 copies the staging registers into a transfer register and starts one request-acknowledge handshake to the core. ``COMMIT`` reads bit 0 (busy) as 1 from that write until the acknowledge returns. A commit written while busy is ignored and answered with ``apb_pslverr``.
- On the core side, the request waits until no earlier applied set is still pending in any partition (``sts_pending`` low everywhere for 8 clocks). The core then copies the transfer register, writes the settings to every partition's shadow registers over the ``cfg`` bus, holds the top's own fields for the next frame, and raises the acknowledge.
- The next frame-opening window loads ``ENABLE`` and ``FRAME_ROWS`` into the frame controller. If that frame is admitted, it carries ``pix_apply``. Otherwise the next admitted frame carries it. A set that no frame has applied yet is replaced by a later commit.
- In each partition, the first pass and the baseline units load the shadow registers with the next row received after ``pix_apply``, and the second pass with the next row stored. A partition that holds no row at all (nothing stored, waiting or in flight) loads them into both passes at once, or as soon as it holds no row, so a dead stream never blocks a commit.
- The ``cfg`` writes go to addresses 0 to 4 on consecutive clocks, and the apply flag is armed 2 clocks after the last one. No frame takes the apply flag during the broadcast. ``sts_pending`` is high from ``pix_apply`` until both passes have loaded the set, and neither pass loads the shadow registers again before the next ``pix_apply``, so no row is ever processed with a mix of two sets. ``COMMIT`` bit 1 reads this pending state (through the status path).

Status and counters
-------------------

Status lives in the core domain. A free-running handshake copies it to the register port, about every 6 ``apb_pclk`` cycles at the nominal clocks, and carries clear requests the other way. The age of a read is given under Clock-domain crossings. A clear shows 0 at once in the register-side copy. ``COMMIT`` bit 1 is the OR of the partitions' ``sts_pending``, so it does not show a committed set that no frame has applied yet.

Resets
------

====================== ===================================================== ====================
Reset                  Effect when it acts alone                             Minimum length
====================== ===================================================== ====================
``core_rst_n``         Clears every core register: frame controller, merge,  16 ``core_clk``
                       banks, partitions (baselines to 0, shadow and active  cycles
                       settings to their reset values, buffers empty). The
                       register port keeps its staging registers, so the
                       settings must be committed again. ``axis_tvalid`` is
                       low and pixel input is ignored during reset and for
                       the synchronizer's 2 cycles after. A commit that the
                       core had not acknowledged is taken again from the
                       start once the core leaves reset, and a commit
                       written during the reset waits for it. A status copy
                       in flight completes, with the snapshot taken before
                       the reset or one taken after it.
``apb_presetn``        Clears the staging registers, the status copies and   4 ``apb_pclk``
                       ``apb_pready``. The core keeps running with the       cycles and
                       settings it has. A commit in flight is withdrawn. If  16 ``core_clk``
                       the core had already copied its set, the set is       cycles
                       broadcast and applied, else the commit never
                       happens. Clears that the core had not taken are
                       lost.
both                   Both of the above.                                    both lengths
====================== ===================================================== ====================

Both resets are asserted asynchronously and released through a two-flop synchronizer in their own domain. The synchronized core reset reaches the partitions through two registered stages, so the partition's reset is synchronous. Every control register other than a synchronizer stage has a synchronous reset. The data registers of the crossings (the transfer register, the clear mask and the status snapshot) have none, so that a reset on one side never moves data that the other side can still be copying. The clock-gate wrapper ORs the reset into the functional enable, so that gated registers see clock edges while the reset is held. The 16-cycle minimum of the core reset covers the synchronizer (2), the reset stages (2), the gate latency (1) and the handshake synchronizers (2), with margin. The register reset must also last 16 ``core_clk`` cycles. The core can still take a request that the reset has withdrawn for 3 ``core_clk`` cycles, and the acknowledge that it may raise is gone within 5, which must be through the register port's synchronizer before the port leaves reset.

Clock-domain crossings
----------------------

The settings and the status handshakes are four-phase: a request level from the register port and an acknowledge level from the core, each through a two-flop ``pfp_sync``. The data that goes with a request (the transfer register or the clear mask) is loaded on the edge that raises the request, and the data that comes back (the status snapshot) on the edge that raises the acknowledge. Each side waits for the other, so the handshakes hold at any ratio of the two clocks.

- The register port raises a request only while its synchronized acknowledge is low, and holds the request and its data until the synchronized acknowledge is high. ``COMMIT`` bit 0 reads the request ORed with the synchronized acknowledge, so once it has read 0 it stays 0 until the next commit.
- The core takes a request only while its own acknowledge is low, and lowers the acknowledge only when it sees the request low. A commit copies the transfer register when its wait for pending sets ends, and raises the acknowledge after the broadcast only if the request is still high then. A status copy takes the clear mask, and on the next clock the snapshot, with the acknowledge.
- A core reset clears the core side, but a raised acknowledge stays up until the request falls. The core therefore never takes one request twice, and a request that it had not acknowledged is served again from the start.
- A register reset withdraws the request and keeps the transfer register and the clear mask, which the core can copy while the withdrawn request is still in its synchronizer. A commit withdrawn during the core's wait is dropped, and one withdrawn later is broadcast without an acknowledge.
- Each status copy is of a snapshot that the core took after the request was launched, with that request's clears applied, so copies arrive in order and no clear is lost. A read shows status that is at most 8 ``core_clk`` cycles plus 10 ``apb_pclk`` cycles old (108 ns at the nominal clocks), plus the time that the core spent in reset within that span.

These are the rules of release 1.1. Release 1.0 lowers the acknowledge at a core reset, so that after a core reset alone the core can take a request a second time from its synchronizer and answer it after the register port has moved on (the design review, C7).

Clocks and test
---------------

``core_clk`` clocks everything but the register port, which runs on ``apb_pclk``. There are no generated or divided clocks. The crossings are the settings handshake, the status handshake and the two resets. Each uses two-flop synchronizers and is bounded by one ``core_clk`` period.

- In ``shift`` mode, ``scan_en`` and ``test_mode`` are 1 and both clock ports run at 10 ns.
- ``test_mode`` bypasses the reset synchronizers, so the reset pins drive the resets directly.
- Every flip-flop but the synchronizer stages is a scan flop. Chains are per clock domain, at most 3,000 flops each, four per partition and four at the top.
- Clock gates are kit ICG cells behind the wrapper ``pfp_clock_gate``, with the test enable tied to ``scan_en``. They gate the baseline units, the second pass, the row subtrahend table and the settings registers.

Floorplan
---------

The partition outline and the die were first derived from trial synthesis, corrected from the first routed pass, and are fixed at RTL freeze.

- Partition. Trial synthesis of ``pfp_part`` (two baseline units) gave 2,926 um2 of standard cells and 1,885 um2 of macros. With 12% for scan and 15% for the tree, repair and hold buffers, the first outline had a core of 93.42 x 112.05 um. The first routed pass (partition run 6) sat at 50.7% in it, with 5,307 um2 of cells and macros, so the outline was corrected before freeze to 5,307 / 0.5375 = 9,873 um2. The core is 90.72 x 108.81 um (aspect 1.20), two rows inside a die of 91.80 x 109.89 um, because a rail on the die edge loses its vias.
- Partition macros. The two row buffers are stacked on the west edge from the south-west corner, mirrored so that their pins face east into the logic. The count buffer and the window memory are stacked down the east edge from the north-east corner with their pins facing west, next to the north-edge pins. Pixel pins are on the south edge and every other pin on the north edge, all on M5.
- Die. The die is W x W/2 in five column pitches of W/5. The pitch is the largest that keeps both a plain channel (W/5 less the partition width) and the middle channel (W/2 less two partition heights and the two 10 um strips) within 12 um, snapped to 0.432 um. Height binds: (2 x 109.89 + 12 + 2 x 10) x 2/5 = 100.71 um, so the pitch is 100.656 um and the die is 503.28 x 251.64 um (126,645 um2).
- Channels, as placed: 8.86 um between partitions in a row, 11.88 um for the middle channel and 9.99 um for each strip.
- Keep-out. x = 100.656 to 201.312 um and y = 0 to 62.91 um, with placement and routing blockages on every layer, M8 and M9 included. Rows stop 1 um short of its west and east sides.
- Partitions P0 to P3 sit in the south row at pitches 0, 2, 3 and 4, and P4 to P7 in the north row above them, all R0. The hub column (pitch 1) above the keep-out holds the top logic: reset, registers and crossings in its south half, the merge and output register in its north half under the ``axis_`` pins. The frame controller is left beside the input banks.
- Pins. ``pix_`` pins are on the south edge next to each stream's partition column (streams 0 and 4 west of the keep-out, the others east of it). ``axis_`` pins are on the north edge above the hub, and clocks, resets, APB and scan on the east edge at the middle channel.

Clocking and timing budgets
---------------------------

- ``core_clk`` is 952 ps, with 29 ps of setup and 8 ps of hold uncertainty and a 5% OCV derate (10% on the typical-only SRAM views), at SS 0.63 V 100 C for setup and also at FF for hold.
- A partition port has 55% of the period outside the partition (524 ps) and 45% inside (428 ps). Every partition port is registered next to its pin, so the inside part is a clock-to-output or a setup time. ``cnt_ready`` is the exception: it enables the partition's output registers directly. The longest route outside is the pixel stream to a north-row partition, about 400 um on M7, which needs about 200 ps with repeaters.
- The TSV pixel pins have 340 ps of input delay and reach a bank register next to the pins. The ``axis_`` outputs and ``axis_tready`` have 430 ps and leave from or enter registers. APB ports have 5 ns on ``apb_pclk``.
- The SRAM clock pins hang on the register tree, each from its own buffer, rather than on the tree builder's separate macro tree.

Power
-----

- Partition grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6. The SRAM supply pins on M4 join the M5 straps through a macro grid.
- Top grid: M7 straps over the partitions onto their M6 pins, and an M8 and M9 mesh fed from a staggered M9 bump array of 40 um per rail. Each bump is given to sign-off as three feed points on the M9 straps under its 12 um pad. The keep-out carries no metal, and the mesh is closed around it with rings.
- Static IR budget: 2.5% per rail, 0.5% inside the partition and 2.0% at the top. IR analysis uses 4 mW per 256x64 macro and 2 mW per 1R1W macro.
- The SRAM supply bars are 96 nm tall on M4, and the macros' GDS holds no bar. The M4-M5 vias of the macro grid therefore have no vertical M4 enclosure (82 nm pads), since the deck rejects M4 shapes whose height is an even multiple of the 24 nm minimum width.

Late kit update
---------------

After the first closure the kit's late release bans every cell of xp33 drive in all three flavours, and every AOI and OAI cell of five or more inputs, and raises wire capacitance by 10% on M1 to M3 and by 6% on M4 to M7. Every target of this specification stays as it is. The release is taken by ECO on the frozen databases of both levels, so the RTL, the flow scripts and make's rebuild of the first closure are unchanged.

- The banned list is queried from the installed Liberty files (drive name, and input pins of AOI and OAI cells), 34 cells in each flavour and 102 in all. In the first closure only AOI221x1 occurs: 22 instances in the partition and 14 in the top, 190 in the die. The raised capacitance is the kit's extraction rules and per-layer RC settings scaled per layer, with resistance and every other figure unchanged. ``make kit-update`` writes both under build/kit_update.
- The ECO of a level replaces each banned instance with another drive of the same cell where the kit still has one, and otherwise with two allowed cells of the same function (an AOI221 as AND2 and AOI211). The new cells are placed with every other cell fixed, the level is extracted with the raised capacitance, setup, hold, slew and capacitance are repaired with the banned list in force (at the top with the margins of its first-closure ECO: 35% slew margin and 5 ps setup margin, with no repeater spacing, since repeaters added to routed nets leave them on placement estimates), and the level is routed again. At the top, a last stage extracts the routed top with the raised capacitance in one session and, in a second that reads that extraction, mends the setup and slew that the route left by faster flavours of the same cells, which moves no wire (eco/pfp_top/trim.tcl); a database written in the session that extracted loses the router's patches. A slew that flavour cannot mend, on a long net whose driver is already SLVT, gets a buffer of the driver's own master half way along the net's route, worked out from the router's guides, as in the first-closure ECO of the top; the new cell is legalized with every other cell locked, the changed nets are routed again, and the extraction and flavour sessions run again on the result (eco/pfp_top/mend.tcl). With nothing to mend, that stage passes the flavour stage's database on unchanged. At the top, the changed nets and those of the cells beside them get new global routes and every other net is routed again on its guides from the first closure, so that the clock keeps the arrivals that the first closure balanced; the partition is routed again in full, since its incremental route stalled at 7 router violations. Each stage writes a database (eco/pfp_part.mk, eco/pfp_top.mk).
- The partition's views are written again from its post-ECO database under the updated kit, one corner a session, and the top's ECO reads them.
- The outline, the pins and their order, the macros, the partitions' placement, the keep-out and the grid stay. ``make eco-floorplan-check`` compares each post-ECO database with its first closure and fails on any change of these, and ``make eco-banned-check`` counts banned instances at every level, the partition's copies in the top included, and fails on any. Sign-off of the post-ECO build uses signoff/pfp_part_eco.toml and signoff/pfp_top_eco.toml, with the same limits, a frozen table whose start is the first closure, and the raised-capacitance rules at every corner.

Functional fix of the crossings (release 1.1)
---------------------------------------------

Release 1.1 corrects the settings and status handshakes (Clock-domain crossings, and the design review, C7) by a functional ECO of the routed top. The RTL in rtl/ stays frozen, so that make still rebuilds release 1.0. The fix is a patch of pfp_settings_xfer and pfp_status_xfer (eco/fix/rtl.patch), and the testbench change a patch of tb/ (eco/fix/bench.patch), which ``make fix-sources`` applies to copies under build/fix/src. The partition does not change.

- The ECO starts from the late kit ECO's final top (top ECO 3) under the updated kit: the banned list is in force in every step that adds or sizes a cell, and the raised capacitance in estimation, extraction and sign-off.
- The patched RTL is synthesized with the top flow's own recipe. Its netlist is ``files.synth`` of signoff/pfp_top_fix.toml, so equivalence proves the routed netlist against the patched RTL.
- The registers and clock-gate enables whose next-state logic changed are found by comparing that netlist with the first closure's (register names match, gate and net names do not). Their fan-in cones are copied into the routed database, and the gates that no longer drive anything are removed. The fix adds no register, so the scan chains and the clock tree keep their sinks.
- The new cells are placed with every other cell locked, the changed nets are routed on the first guides, and the late kit ECO's stages follow: repair, route, flavour and mend (eco/pfp_top_fix.mk, a database after each stage in build/eco_fix).

The fix has these targets of its own, on top of every target of this specification.

============================================== ==========================================================
Target                                         Measured by
============================================== ==========================================================
Every bench run passes on the patched RTL and  sign-off's bench check on signoff/pfp_top_fix.toml
on the routed netlist
The patched bench fails on the RTL of release  ``make fix-bench-old``, and the configuration's fault
1.0
Only the listed cells are removed, no flop is  sign-off's frozen check against top ECO 3 (ports, pins,
added, and no other cell moves                 pin order, outline, placement, clock tree)
No banned instance at any level                ``make eco-banned-check-fix``
Floorplan unchanged against the first closure  ``make eco-floorplan-check-fix``
and against top ECO 3
Scan shift through every chain                 ``make scan-sim-top-fix``
Flat timing with the post-ECO partition        ``make flat-timing-fix``
No unknown control output after reset          ``make fourstate-fix``
SLVT share, routed floorplan targets           ``make vt-mix-fix``, ``make top-targets-routed-fix``
Scan enable settles in shift mode              ``make scan-enable-timing-fix``
============================================== ==========================================================

The counts of cells added, removed, resized and moved, and of nets routed again, come from sign-off's frozen figures and the ECO's change report (build/eco_fix/6_final_changes.rpt), and are recorded with the run.

Speed grade 1.10 GHz (release 1.2)
----------------------------------

Release 1.2 is a faster grade of the same die for a faster module: ``core_clk`` at 909 ps at SS 0.63 V 100 C, so a row segment every 65.5 ns and a frame every 33.5 us (29.8 kHz, against 28.5 kHz). The ports, the throughput in clocks and the test modes are release 1.1's, and the grade drops into the same module stack, so its footprint is release 1.1's too. The function is release 1.1's with the settings apply and the merge's row order mended, as this specification states them (Settings, commit and apply, First pass, Second pass, Top level: merge). It is a new first closure of both levels on the updated kit from synthesis on, not an ECO. The same die is also judged at 952 ps against release 1.1's limits, so it serves the 1.05 GHz module too. Release 1.1 is built at 26d4385, before the mends.

- The grade builds the RTL with the fix's patch (as ``make fix-sources`` writes it) and release 1.1's flow, each copied to build/grade/src by ``make grade-sources`` and changed there by the grade's patches: grade/flow.patch for the flow and grade/rtl.patch for the RTL, where a report shows that implementation alone cannot close a path. The copies are used only when they differ from the last ones, so a stage is redone only when the content of its inputs changes.
- The updated kit comes in from synthesis on. Its banned cells are in every flow's list of barred cells, and a run-time platform folder (build/grade/platforms) gives every estimate and extraction the raised capacitance.
- The partition's port budgets follow its period: 55% of 909 ps outside (500 ps) and 45% inside. The top's port budgets stay in absolute time (``pix_`` 340 ps, ``axis_`` 430 ps, ``apb_`` 5 ns), since they describe the TSV field and the link PHY.
- In functional mode each scan port gets a fifth of its clock's period. The clock is found by query from the registers that the port reaches, or that reach it, and not by chain number. A port that reaches registers of both clocks stops the SDC.
- The ``cfg`` bus reaches each partition through one register stage of its own (``pfp_cfg_stage``, in grade/rtl.patch), because at 909 ps it does not cross from the hub to the far partitions in one clock (grade run 1). A write lands in a partition one clock later than in release 1.1. The apply flag is still armed 2 clocks after the last write leaves the top, and reaches a partition's pin register through the frame controller's register and the partition's event stage, so the last write is in the shadow registers two clocks before the partition acts on ``pix_apply``, against three in release 1.1. That margin comes from the apply path's three registers, not from the idle steps. The frame controller can take the apply while the last write is still in a partition's pin register, so the rule that no frame takes the apply flag during the broadcast holds at the hub. The patch changes top units only. The top reads the patched copy (build/grade/src/rtl_top), the partition the unpatched one, and ``make grade-sources`` stops if the patch touches a unit of the partition.
- The frame controller's events (``pix_sof``, ``pix_apply``, ``pix_cut``, ``pix_eof``, ``pix_frame``, ``pix_row``) reach each partition through a register of their own (``pfp_event_stage``, in grade/rtl.patch), which takes the place of the controller's last output register, so their latency is release 1.1's. One broadcast register for all eight partitions read -135.9 ps at the grade trial's global route (``part_row[8]`` to ``u_part3``).
- The count FIFOs are placed in the hub's north half beside the merge, as the floorplan has always intended. In releases 1.0 and 1.1 their membership pattern matched no instance (the design review, H7), so they were placed beside their partitions, 250 to 300 um from the merge.

The grade has these targets, each at 909 ps.

============================================== ==========================================================
Target                                         Measured by
============================================== ==========================================================
Every target of release 1.1 at 909 ps: setup   signoff/pfp_part_1100.toml and signoff/pfp_top_1100.toml
at SS with 29 ps uncertainty and 5% OCV in     (the specification's locked limits with every func clock at
both modes, hold with 8 ps at SS, TT and FF,   0.909 ns), with ``--release``
port-register skew at most 45.5 ps, clock pin
slew at every pin of the tree at every corner
and mode, data slew 320 ps, IR 0.5% and 2.0%,
layers, DRC and LVS, 72 clocks a row
Every target of release 1.1 at 952 ps on the   signoff/pfp_part_1050.toml and signoff/pfp_top_1050.toml
same die                                       (release 1.1's locked limits), with ``--release``
Flat timing across the hierarchy               ``make grade-flat-timing``
SLVT at most 28% at the top and over the die   ``make grade-vt-mix``
No banned cell at any level, the eight copies  ``make grade-banned-check`` (0)
included
Floorplan as release 1.1's first closure:      ``make grade-floorplan-check`` against release 1.1's
die, core, rows, pins and their order, macro   figures, written by grade/floorplan_reference.py from
and partition places, keep-out, power grid     the release run of 1.1
Partition utilization at most 60%, floorplan   ``make grade-part-targets-routed``,
and routed targets of both levels              ``make grade-top-targets-routed``
Scan through every flop in 36 chains at        ``make grade-scan-sim-part``, ``make grade-scan-sim-top``,
100 MHz shift, enable settling in the shift    ``make grade-scan-enable-timing``
period
Four-state reset                               ``make grade-fourstate``
Release 1.1's locked bench passes unchanged    sign-off's bench check on both configurations
on the grade's RTL and netlists, coverage and
mutants
============================================== ==========================================================
