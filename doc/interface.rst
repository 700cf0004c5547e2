Moundridge-EQ interface
=======================

This is what is seen at the ports and registers of ``meq_top`` and
``meq_stream``. Phases and arithmetic are those of the specification
(doc/spec.rst). All buses are little-endian, and all numbers on them are two's
complement unless named otherwise.

Top-level ports
---------------

=====================  ====  =====  =========  ==========================================
Port                   Dir   Width  Clock      Function
=====================  ====  =====  =========  ==========================================
``core_clk``           in    1                 main clock, 106.25 MHz
``core_rst_n``         in    1      async      core reset, active low
``ctl_clk``            in    1                 AXI4-Lite clock, 53.125 MHz
``ctl_rst_n``          in    1      async      control reset, active low
``rx_clkN``            in    1                 lane N receive clock, 62.5 MHz
``rx_rst_nN``          in    1      async      lane N reset, active low
``rx_dataN``           in    16     rx_clkN    lane N word
``rx_markN``           in    1      rx_clkN    superframe mark
``rx_skipN``           in    1      rx_clkN    skip word
``tx_dataN``           out   16     core_clk   lane N transmit word
``tx_markN``           out   1      core_clk   superframe mark
``tx_skipN``           out   1      core_clk   skip word
``samp_valid``         in    1      core_clk   sample present
``samp_sync``          in    1      core_clk   first sample of superframe symbol 0
``samp_i``             in    10     core_clk   sample, in-phase
``samp_q``             in    10     core_clk   sample, quadrature
``soft_valid``         out   1      core_clk   soft symbol present
``soft_i``             out   14     core_clk   soft symbol, in-phase (0 when not valid)
``soft_q``             out   14     core_clk   soft symbol, quadrature (0 when not valid)
``s_axi_awaddr``       in    16     ctl_clk    AXI4-Lite write address
``s_axi_awvalid``      in    1      ctl_clk
``s_axi_awready``      out   1      ctl_clk
``s_axi_wdata``        in    32     ctl_clk
``s_axi_wstrb``        in    4      ctl_clk
``s_axi_wvalid``       in    1      ctl_clk
``s_axi_wready``       out   1      ctl_clk
``s_axi_bresp``        out   2      ctl_clk    OKAY (0) or SLVERR (2)
``s_axi_bvalid``       out   1      ctl_clk
``s_axi_bready``       in    1      ctl_clk
``s_axi_araddr``       in    16     ctl_clk
``s_axi_arvalid``      in    1      ctl_clk
``s_axi_arready``      out   1      ctl_clk
``s_axi_rdata``        out   32     ctl_clk
``s_axi_rresp``        out   2      ctl_clk    OKAY (0) or SLVERR (2)
``s_axi_rvalid``       out   1      ctl_clk
``s_axi_rready``       in    1      ctl_clk
``test_mode``          in    1      static     test mode
``scan_en``            in    1      static     scan shift enable
``scan_in``            in    16     each       chain inputs
``scan_out``           out   16     each       chain outputs
=====================  ====  =====  =========  ==========================================

N is 0, 1 or 2. The receive lanes, transmit lanes, samples, soft output and
core clock and reset are on the north edge, the control ports on the west edge
and the test ports on the west and east edges in the middle band
(``test_mode``, ``scan_en`` and chains 0 to 5, 12 and 13 on the west, chains 6
to 11, 14 and 15 on the east). The north-edge order from west to east is
lane 0 (rx then tx), lane 1, samples, soft output, ``core_clk`` and
``core_rst_n``, then lane 2. The pin order file (flow/meq_top/pin_order.cfg),
from which the floorplan places the pins, gives every pin.

``scan_in[3p+i]`` and ``scan_out[3p+i]`` are chain i of partition ``g_stream[p].u_stream``
(p = 0 to 3, i = 0 to 2); chains 12 to 15 are the top's own. Scan chains are
stitched in the layout, so the RTL ties the top's own chain outputs low.

Port timing
~~~~~~~~~~~

===========================  ============================================================
Ports                        Budget
===========================  ============================================================
``rx_data*``, ``rx_mark*``,  changes 2.0 to 7.2 ns after the rising rx_clkN edge at the pin
``rx_skip*``
``tx_*``                     output delay 4.5 ns to core_clk
``samp_*``                   input delay 4.0 ns to core_clk
``soft_*``                   output delay 4.7 ns to core_clk
``s_axi_*``                  8.5 ns each way to ctl_clk
===========================  ============================================================

Partition ports
---------------

``meq_stream`` is placed four times. Every data port is registered on both sides
of the boundary, so each crossing costs two cycles. ``core_clk``,
``core_rst_n``, ``test_mode``, ``scan_en`` and the scan ports are not
registered. ``core_rst_n`` comes from a reset synchronizer of the partition's own at
the top, fed by the core reset pin, so it is asserted asynchronously and
released on a core_clk edge, in the same cycle as the top's or one apart.

=================  ====  =====  ==============================================================
Port               Dir   Width  Function
=================  ====  =====  ==============================================================
``core_clk``       in    1      clock
``core_rst_n``     in    1      reset, asserted asynchronously, released on a core_clk edge
``test_mode``      in    1      opens clock gates, bypasses nothing else in the partition
``scan_en``        in    1      scan shift enable
``scan_in``        in    3      chain inputs
``scan_out``       out   3      chain outputs (low in the RTL)
``samp_valid``     in    1      sample present
``samp_odd``       in    1      the sample is the second of its symbol
``samp_i``         in    10     sample, in-phase
``samp_q``         in    10     sample, quadrature
``psum_valid``     out   1      partial sum present, one cycle per symbol
``psum_i``         out   13     partial sum, in-phase
``psum_q``         out   13     partial sum, quadrature
``err_valid``      in    1      error present, one cycle
``err_i``          in    8      error, in-phase
``err_q``          in    8      error, quadrature
``err_tag``        in    8      history slot of the error's symbol, in fours (slot 4 x tag)
``hist_req``       out   1      burst request, one cycle
``hist_sym``       out   10     newest history slot of the burst
``hist_rvalid``    in    1      one history entry
``hist_rdata``     in    32     {odd_i, odd_q, even_i, even_q}
``tap_req``        in    1      tap access, one cycle; no second before ``tap_ack``
``tap_write``      in    1      1 for a write
``tap_addr``       in    5      tap index, below ``TAPS``
``tap_wdata``      in    32     {I accumulator, Q accumulator}
``tap_ack``        out   1      access done, one cycle
``tap_rdata``      out   32     bank word (reads)
``cfg_mu_shift``   in    4      LMS step, ``CTRL.MU_SHIFT``
``cfg_adapt``      in    1      apply errors, ``CTRL.ADAPT_EN`` bit of this stream
``stat_drop``      out   1      one error dropped because the queue was full, one cycle
``stat_ready``     out   1      tap clear after reset done
=================  ====  =====  ==============================================================

A burst request for slot n is answered by ceil(``TAPS``/2) pulses of
``hist_rvalid``, for slots n, n-1 and onwards, in that order and with any gaps.
The slots are those of the history (specification, History and the error path):
the top hands each error to its partition with the tag of its symbol's slot, so
the partition needs no knowledge of the timing.
A unit has at most two bursts outstanding. ``tap_ack`` follows every
``tap_req`` after a delay that depends on the pass in progress, at most two
passes plus 8 cycles.

Registers
---------

The register file is on ctl_clk. Addresses are byte addresses of 32-bit words.
Every access uses all four byte lanes: a write with ``s_axi_wstrb`` other than
4'hF is answered with SLVERR and writes nothing. An address that the table does
not name, or that is not a multiple of 4, is answered with SLVERR, and a read of
it returns 0. A write with all four strobes to ID or STATUS is answered
with OKAY and changes nothing. Every read answered with SLVERR returns 0.

============  ===========  ======  =======  ====================================================
Offset        Name         Access  Reset    Fields
============  ===========  ======  =======  ====================================================
0x0000        ID           RO      see      [31:16] 0x4D51, [15:8] 0x01, [7:0] ``TAPS``
0x0004        CTRL         RW      0x0A08   [6:0] READ_DELAY, frames, 1 to 64;
                                            [11:8] MU_SHIFT; [15:12] ADAPT_EN, one bit
                                            a stream
0x0008        STATUS       RO      0        [2:0] LANE_LOCK; [3] SYNCED; [7:4] TAPS_READY,
                                            one bit a stream
0x0010        LANE0_STAT   RO/WC   0        [7:0] LOCK_LOSS; [11:8] FIFO_HIGH
0x0014        LANE1_STAT   RO/WC   0        as LANE0_STAT
0x0018        LANE2_STAT   RO/WC   0        as LANE0_STAT
0x0020        DROP0        RO/WC   0        [15:0] errors of stream 0 dropped
0x0024        DROP1        RO/WC   0        as DROP0
0x0028        DROP2        RO/WC   0        as DROP0
0x002C        DROP3        RO/WC   0        as DROP0
0x1000        TAP          RW      0        stream s, tap k at 0x1000 + 0x100 s + 4 k:
                                            [31:16] I accumulator, [15:0] Q accumulator
============  ===========  ======  =======  ====================================================

Unnamed bits read as 0 and ignore writes.

* CTRL: a write whose READ_DELAY is outside 1 to 64 is answered with SLVERR and
  changes nothing. A READ_DELAY written in frame f is taken at the start of frame f+1. It
  sets the tag of transmit frame f+1 and the reads from frame f+2 on, so tag
  and error always agree. The peers' deframers then see the
  tag jump and relock.
* STATUS: LANE_LOCK is each deframer's lock. SYNCED is set from the first
  ``samp_sync`` after a core reset. TAPS_READY is set once the stream's taps
  have been cleared after a core reset.
* LANEn_STAT and DROPs: counters in the core domain, saturating at their
  largest value, cleared by a core reset and by any write with all four strobes (WC) to
  the register, which is answered with OKAY. LOCK_LOSS counts losses of lock, not counting a
  lane or core reset. FIFO_HIGH is the elastic buffer's largest
  occupancy, 0 to 8. The occupancy counts the word that the core side takes in
  that cycle, so at the lane rates FIFO_HIGH reads 1 once a word has passed
  since the last clear. DROPs counts errors of stream s dropped for their age (an error of zero too) and for a full queue,
  and counts nothing while the stream's ADAPT_EN bit is clear. The counters
  clear two core_clk cycles after the core reset is asserted and read 0 until
  it ends.
* TAP: tap k below ``TAPS`` of stream s below 4; others are answered with
  SLVERR. A read returns the bank word. A write loads the bank and the tap
  register. A tap access is judged when the slave serves it. One served while
  the core is in reset or clearing its taps (TAPS_READY clear) is answered
  with SLVERR.

Access ordering
~~~~~~~~~~~~~~~

The slave handles one access at a time. Write address and write data may come
in either order or together. When a read and a write are both waiting, the
write is served first. A response is held until it is taken. The slave takes
the address and data of further accesses while one is open and serves them one
at a time, answering each channel in order. A write counts as waiting once its
address or its data has been taken, so a read waits for the rest of it.

Where requests meet on one resource, the outcome is as follows.

====================================================  =========================================================
Requests                                              Outcome
====================================================  =========================================================
tap write and an update pass on the same stream       the pass completes first, then the write (update,
                                                      then write); the write also loads the tap register
tap read and an update pass                           the read returns the word after the pass
tap access and waiting errors at a pass boundary      the access goes first
filter computing a symbol while its tap changes       old or new value of that tap, free
alignment write and read of one entry, same cycle     the read returns the entry being written
two errors queued for one stream                      both applied in one pass, each rounded alone
a third error for one stream                          dropped and counted in DROPs
history write and a burst read of one buffer          the write uses port 0; reads wait for port 1
two units asking one history buffer                   granted in turn (round robin); the other waits
counter increment and clearing write, same cycle      the counter clears
CTRL write during traffic                             READ_DELAY from the second frame after the write,
                                                      MU_SHIFT and ADAPT_EN from the next pass
====================================================  =========================================================

Resets at the ports
~~~~~~~~~~~~~~~~~~~

============  =========================================================================
Reset         Ports during and after
============  =========================================================================
core_rst_n    tx lanes send skip words, ``soft_valid`` is low, samples and lane words
              are ignored. Tap accesses get SLVERR until TAPS_READY is set, which is
              ``TAPS`` + 8 core cycles after release or less. Samples are taken from
              the third core_clk edge after the pin rises.
ctl_rst_n     ``s_axi_*ready`` and ``s_axi_*valid`` low. The first access after release
              is accepted at the fourth ctl_clk edge after the pin rises, once
              the slave's reset synchronizer has released and its ready
              outputs have risen; an access offered earlier waits.
rx_rst_nN     lane N's words are ignored until the next mark after release.
============  =========================================================================

Each reset must be held low for at least 320 ns with all clocks running.
