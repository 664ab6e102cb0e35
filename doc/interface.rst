.. ===========================================================================
.. interface.rst : ports, timing and registers of the tile and engine
.. ===========================================================================

==========================
Fluela-LDPC tile interface
==========================

1. Tile ports
=============

The tile's ports are listed below. Budgets are the specification's and bind
in mode ``func``. An interface's budget applies to each of its ports in both
directions, so ``llr_ready`` carries a 355 ps output delay and ``dec_ready``
a 445 ps input delay. Delays count from the mean clock arrival at the port
registers.

=================== =========================================================== ======= ======= ========
Interface           Ports                                                       Edge    Clock   Budget
=================== =========================================================== ======= ======= ========
channel input       ``llr_valid``, ``llr_ready``, ``llr_first``,                north   clk     355 ps
                    ``llr_data[47:0]``
decoded output      ``dec_valid``, ``dec_ready``, ``dec_first``,                south   clk     445 ps
                    ``dec_data[31:0]``
pass-through in     ``tx_in[511:0]``                                            north   clk     400 ps
pass-through out    ``tx_out[511:0]``                                           south   clk     400 ps
AHB-Lite            ``ahb_sel``, ``ahb_addr[11:0]``, ``ahb_trans[1:0]``,        west    hclk    1,000 ps
                    ``ahb_write``, ``ahb_size[2:0]``, ``ahb_wdata[31:0]``,
                    ``ahb_ready``, ``ahb_readyout``, ``ahb_resp``,
                    ``ahb_rdata[31:0]``
decoder clock       ``clk``, ``rst_n``                                          north
fabric clock        ``hclk``, ``hresetn``                                       west    hclk
test                ``scan_en``, ``test_mode``, ``scan_in[19:0]``,              south,  shift
                    ``scan_out[19:0]`` (chains 0 to 3 and 12 to 15 north)       north
=================== =========================================================== ======= ======= ========

1.1 Streams
-----------

A beat is transferred on a rising edge of ``clk`` at which valid and ready
are both high. The channel beat layout is given in the specification,
section 3.1. ``llr_first`` marks the first beat of a frame. The intake takes
one symbol a cycle, so ``llr_ready`` is high at most every other cycle.
The channel source may change or withdraw a beat that has not been taken.

A decoded beat carries symbols 8k to 8k + 7 of a position, symbol 8k in bits
[3:0], so a position leaves in 32 beats. ``dec_first`` is high on the first
beat of a frame's first position. A beat is held stable until it is taken.
Decoded data depend only on the frame's channel beats, never on the pacing of
either stream.

1.2 Pass-through bus
--------------------

``tx_out`` in any cycle equals ``tx_in`` three ``clk`` edges earlier. The bus
has no reset and keeps running while the decoder is in reset. Bit i of
``tx_in`` and bit i of ``tx_out`` sit at the same x, bit 0 westmost.

1.3 Test
--------

In mode ``shift`` (``test_mode`` = 1, ``scan_en`` = 1) each of the 20 chains
shifts from ``scan_in[k]`` to ``scan_out[k]`` on the rising edge of its clock.
Chains 0 to 15 run through the engines (engine k holds chains 4k to 4k + 3)
and chains 16 to 19 through the spine. ASAP7's scan flop has an inverting
output, so a chain inverts the data once for every flop whose output it
takes inverted. The chain lengths and polarities are written by the flow.

2. Registers
============

The registers are 32 bits wide at word addresses on ``ahb_addr[11:0]``.
Only 32-bit accesses are accepted. Any other size, an address that is not
word aligned and an address outside the table get the two-cycle ERROR
response, and a write with an ERROR response changes nothing. A write to a
read-only register is ignored with an OKAY response. Every other access
completes with no wait state.

========= ================= ====== ========== ==================================================
Address   Name              Access Reset      Content
========= ================= ====== ========== ==================================================
0x000     ID                RO     0x4C445043 constant
0x004     CONTROL           RW     0x00000008 [7:0] frame length in positions, 0 is taken as 1
0x008     STATUS            RO     0x00000000 [0] busy, [1] hunting, [15:8] length of the frame that the
                                              intake is loading or loaded last, 0 after a decoder reset,
                                              1 for a frame started with CONTROL 0
0x00C     FRAME_COUNT       RO     0          frames completed
0x010     POSITION_COUNT    RO     0          data positions whose last decoded beat has been taken
0x014     SYNDROME_LAST     RO     0          failed checks of the last completed frame
0x018     SYNDROME_TOTAL    RO     0          failed checks of all frames, wrapping
0x01C     DISCARD_COUNT     RO     0          channel beats discarded while hunting
0x020     FAILED_FRAMES     RO     0          frames completed with failed checks, wrapping
========= ================= ====== ========== ==================================================

FAILED_FRAMES is present from release 1.1. In release 1.0 an access to 0x020
is outside the table and gets the ERROR response. In both releases 0x024 and
every higher address get the ERROR response.

Unused bits read as zero. A frame is completed when its terminating position
leaves the window, at the end of the step that follows the one deciding the
frame's last data position. Failed checks count the rows of a frame's data positions
whose check equation fails on the final decisions. FAILED_FRAMES counts the
completed frames whose failed-check count is not zero. It is updated at the
same ``clk`` edge that loads SYNDROME_LAST and FRAME_COUNT, so a snapshot
never shows one of the three updated without the others. Busy is set while the
window, the intake or the output holds any data. Hunting is set while the
intake discards beats until ``llr_first``. At the end of a frame it is set
when the window takes the terminating position.

STATUS and the counters are kept on ``clk``, and a decoder reset clears the
counters, FAILED_FRAMES included. The AHB-Lite slave reads copies
in the ``hclk`` domain, which are refreshed together from one snapshot by a
handshake that repeats without pause while both resets are deasserted. The
handshake stops while either reset is asserted. A read therefore returns
fields that were true together at one ``clk`` edge, at most 8 ``hclk``
cycles plus 4 ``clk`` cycles before the edge that ends the read's data
phase.

3. Requests that meet
=====================

The table below gives the outcome wherever two requests can meet on one
register, port or resource.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - AHB-Lite read of a counter in the cycle its copy is refreshed
     - The read returns the copy as it stands at the edge that ends its data
       phase. If the copy is refreshed at that same edge, the read returns
       the older snapshot. If it was refreshed at the edge that ended the
       address phase, the read returns the new one.
   * - Frame completing at the ``clk`` edge that takes the snapshot
     - The snapshot is taken from the registers as they stand before that
       edge, so FRAME_COUNT, SYNDROME_LAST, SYNDROME_TOTAL and FAILED_FRAMES
       all leave the frame out. The next snapshot has all four updated.
   * - CONTROL write while the window is running
     - A frame takes the length that has reached the decoder when its first
       beat (with ``llr_first``) is taken. A new length reaches the decoder
       within at most 13 ``clk`` cycles plus three ``hclk`` cycles of the end of
       the write's data phase, so a frame whose first beat is taken later
       uses it and every frame taken earlier keeps its own length.
   * - Two CONTROL writes in a row
     - The last one is kept. A read right after a write returns the new
       value.
   * - CONTROL read after a fabric reset
     - Returns 8. The decoder adopts 8 at the next frame start after the
       copy has crossed.
   * - Beat offered in the cycle that ``rst_n`` falls
     - The two synchronizer stages and the distribution register delay the
       reset by three edges. A transfer on either stream can still take
       place at the third rising edge of ``clk`` after ``rst_n`` falls, and
       a beat taken then is lost with the decoder's state. From that edge
       ``llr_ready`` and ``dec_valid`` are low.
   * - Beat offered in the first cycle after ``rst_n`` rises
     - ``llr_ready`` stays low until the frame length has crossed from
       CONTROL, at most 16 ``clk`` cycles after ``rst_n`` rises, or after
       ``hresetn`` rises if a fabric reset ends later, and then rises. The
       first beat taken is discarded unless it carries ``llr_first``.
   * - Decoded beat pending when ``rst_n`` falls
     - ``dec_valid`` falls at the edge given above, and the beat is not
       offered again.
   * - AHB-Lite access in the first cycle after ``hresetn`` rises
     - Accepted, since ``hresetn`` has no synchronizer.
   * - AHB-Lite access while ``rst_n`` is low
     - Completes normally. The status copies keep the last snapshot taken
       before the reset. The first snapshot after ``rst_n`` rises shows the
       cleared counters.
   * - ``llr_first`` in the middle of a frame
     - Starts a new frame. The partly loaded position is dropped, the old
       frame is closed by its terminating position if it has a complete
       position, and the old frame's complete positions are decoded and
       output.
   * - ``llr_first`` while the intake inserts a terminating position
     - After a frame's last beat, or after an ``llr_first`` that ends a
       frame, the intake can take up to two more beats. It holds them
       through the insertion and then handles them as the next beats. Other
       beats wait (``llr_ready`` low) until the insertion is done. A held or
       waiting beat with ``llr_first`` then starts the new frame.

4. Engine ports
===============

Every engine output comes straight from a flop and every input goes straight
to one. All signal pins lie on the spine-facing edge. A link bus carries one
list of 8L bits and the step parity in bit 8L, 49 bits at L = 6.

======================= ======================================================================
Interface               Ports
======================= ======================================================================
clock and reset         ``clk``, ``rst_n`` (synchronous)
channel load            ``feed_valid``, ``feed_bank``, ``feed_addr[7:0]``, ``feed_data[127:0]``
to next position        ``v2c_out_valid``, ``v2c_out_data[8L:0]``, ``c2v_in_valid``,
                        ``c2v_in_data[8L:0]``
from previous position  ``v2c_in_valid``, ``v2c_in_data[8L:0]``, ``c2v_out_valid``,
                        ``c2v_out_data[8L:0]``
window control          ``ctl_step``, ``ctl_role[1:0]``, ``ctl_bank``
decisions               ``hd_valid``, ``hd_index[7:0]``, ``hd_symbol[3:0]``
test                    ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
======================= ======================================================================

The port timing is given below. Cycle c means cycle c of a slot (0 to
L - 1), and a cycle number of L or more falls in the following slot. A link
hop from an engine's output register to the receiving engine's input register
takes four cycles: the sender's station, the coupling register and the
receiver's station in the spine, then the engine input register.

=================== ===================================================================================
Port                Timing at the engine pins
=================== ===================================================================================
``ctl_step``        high for one cycle, in cycle L - 1 of the slot before active slot 0 of a step
``ctl_role``        age of the engine's position (0 newest, 3 oldest), valid from ``ctl_step`` on
``ctl_bank``        bank that holds the decoded position (0 bank A, 1 bank B), valid from ``ctl_step`` on
``feed_*``          one channel word a cycle, written one cycle later at ``feed_addr`` = i of bank
                    ``feed_bank``, which is never the decoding bank
``v2c_out_*``       list for row r of the next position, column c, in cycle c of the slot after active
                    slot r, with the parity of the step of row r
``v2c_in_*``        the same list, in cycle c + 3 of that slot at the pins
``c2v_out_*``       list C_(4+c) of row r in cycle c of slot r + 10 (free-running slots), with the parity
                    of the step of row r
``c2v_in_*``        the same list, in cycle c + 3 of that slot at the pins
``hd_*``            in a step with role 3, the decision of node (c, n) read in active slot r, in cycle
                    c + 8 - L of the slot after active slot r, with ``hd_index`` = 64c + n
=================== ===================================================================================

The step parity starts at 0 after a decoder reset and toggles at every step,
so the first step has parity 1. The engine writes the results of row r into
its own memory in slot r + 9 and the lists that arrive on ``c2v_in`` in slot
r + 10, well inside the 56 slots that the schedule allows.
