.. ======================================================================
.. interface.rst
.. Tubeworm-KF ports, registers and ordering rules
.. ======================================================================

==========================
Tubeworm-KF interface
==========================

1 Ports
=======

Every port is listed in the following table. Directions are seen from the
block. The edge is the side of the macro on which the pin is placed.

==================  =====  ====  =====  =========  ======================================================
Port                Width  Dir   Edge   Clock      Function
==================  =====  ====  =====  =========  ======================================================
clk                 1      in    west              core clock, 1,056 MHz
axi_clk             1      in    west              AXI clock, 528 MHz, clk divided by two, edge-aligned
rst_n               1      in    west   clk        core reset, synchronous, active low
axi_rst_n           1      in    west   axi_clk    AXI reset, synchronous, active low
hit_valid           1      in    north  clk        hit word valid
hit_data            32     in    north  clk        hit word (section 2)
hit_ready           1      out   north  clk        intake accepts a word
trk_valid           1      out   south  clk        track record valid
trk_data            64     out   south  clk        track record (section 3)
trk_ready           1      in    south  clk        decision unit accepts a record
rdo_in_data         256    in    north  clk        readout bus data
rdo_in_tag          8      in    north  clk        readout bus tag
rdo_in_valid        1      in    north  clk        readout bus valid
rdo_out_data        256    out   south  clk        rdo_in_data two cycles later
rdo_out_tag         8      out   south  clk        rdo_in_tag two cycles later
rdo_out_valid       1      out   south  clk        rdo_in_valid two cycles later
s_axi_awvalid       1      in    west   axi_clk    write address valid
s_axi_awready       1      out   west   axi_clk    write address ready
s_axi_awaddr        12     in    west   axi_clk    write byte address
s_axi_wvalid        1      in    west   axi_clk    write data valid
s_axi_wready        1      out   west   axi_clk    write data ready
s_axi_wdata         32     in    west   axi_clk    write data
s_axi_wstrb         4      in    west   axi_clk    write strobes, all four required
s_axi_bvalid        1      out   west   axi_clk    write response valid
s_axi_bready        1      in    west   axi_clk    write response ready
s_axi_bresp         2      out   west   axi_clk    OKAY (0) or SLVERR (2)
s_axi_arvalid       1      in    west   axi_clk    read address valid
s_axi_arready       1      out   west   axi_clk    read address ready
s_axi_araddr        12     in    west   axi_clk    read byte address
s_axi_rvalid        1      out   west   axi_clk    read data valid
s_axi_rready        1      in    west   axi_clk    read data ready
s_axi_rdata         32     out   west   axi_clk    read data
s_axi_rresp         2      out   west   axi_clk    OKAY (0) or SLVERR (2)
scan_en             1      in    west              scan shift enable, 0 in functional mode
scan_in             8      in    west              scan chain inputs
scan_out            8      out   west              scan chain outputs, 0 in the RTL
==================  =====  ====  =====  =========  ======================================================

2 Hit stream
============

The hit word is given in section 5.1 of the *Tubeworm-KF engine
specification*. A word transfers on a ``clk`` edge with ``hit_valid`` and
``hit_ready`` high. ``hit_ready`` does not depend on ``hit_valid`` in the
same cycle. It is low in a core reset (specification, section 2.2), and
outside an event while ``run`` is 0 or the next event's buffer is not
free. In every other cycle it is high, from the cycle after the condition
that held it low has ended.

3 Track records
===============

The record format is given in section 12 of the specification. Records of
one event leave in entry order, and events leave in order. ``trk_valid``
never falls without a transfer, except by ``rst_n``.

Release 1.0 sends one record for each DONE entry. Release 1.1 sends a DONE
entry's record only if no record sent earlier in the same event is equal to
it in bits 50:0 (miss, chi, t and x), so no two records of one event differ
only in the entry field. The rule and its cases (DEAD entries, forks, all
entries equal, back-pressure, candidate reads during the read-out) are given
in section 12.1 of the specification. The port, the record format and the
handshake are the same in both releases.

4 AXI4-Lite slave
=================

The slave serves one access at a time. A write needs ``s_axi_awvalid`` and
``s_axi_wvalid`` together, and both ready signals rise together for one
cycle. The slave chooses an access in the cycle before it raises its ready
signals. It takes the write if ``s_axi_awvalid`` and ``s_axi_wvalid`` are
both high in that cycle, and otherwise the read if ``s_axi_arvalid`` is high.
Addresses are byte addresses, and bits 1:0 are ignored. A write with
``s_axi_wstrb`` other than 4'hF gets SLVERR from the AXI half and never
reaches the core, in reset or not. Reserved bits read as 0, and every read
answered with SLVERR returns 0.

An accepted access is passed to the core domain by a toggle handshake. The
AXI half toggles a request flag and holds the address, data and direction.
The core half sees the toggle, commits the access in one ``clk`` cycle,
holds the response code and read data, and toggles an acknowledge flag. The
AXI half then raises ``s_axi_bvalid`` or ``s_axi_rvalid``. An access takes
at most six ``axi_clk`` cycles from its address handshake to its response,
except a candidate read, which waits for read port 1. Reads of the radius
table and of the candidate file are answered when their data returns. A core
reset before then answers them with SLVERR and data 0.

The resets act on the handshake as the specification's section 2.2 says. An
access committed before a reset keeps its effect: a RADIUS_HI write that has
committed reaches the SRAM even if either reset follows at once.

5 Registers
===========

The register map is given in the following table. Access RW is read and
write, RO read only, RWI writable only while ``run`` is 0 and ``idle`` is 1.
Reset values apply after ``rst_n``. A read of an unmapped address returns 0
with SLVERR. A write to an unmapped or RO address gets SLVERR and has no
effect.

=============  ==========  ======  =======  ================================================
Address        Name        Access  Reset    Contents
=============  ==========  ======  =======  ================================================
0x000          CTRL        RW      0        [0] run
0x004          STATUS      RO      0x31     [0] idle, [1] run, [2] fit active,
                                            [3] vote active, [4] buffer A free (even
                                            events), [5] buffer B free (odd events)
0x008          ID          RO      const    [31:16] 0x4B46, [7:0] E
0x010          QXX         RWI     0        [15:0] process noise added to Cxx
0x014          QTT         RWI     0        [15:0] process noise added to Ctt
0x018          C0XX        RWI     0        [15:0] seed Cxx
0x01C          C0TT        RWI     0        [15:0] seed Ctt
0x020          THRESH      RWI     8        [3:0] peak threshold
0x024          MAX_MISS    RWI     2        [2:0] misses allowed before a candidate dies
0x040          EVENTS      RO      0        events closed
0x044          HITS        RO      0        hits stored
0x048          LAYER_FULL  RO      0        hits dropped because their layer held eight
0x04C          BAD_LAYER   RO      0        words with layer 24 to 31
0x050          PEAKS_DROP  RO      0        peaks beyond the sixteenth
0x054          FORKS_DROP  RO      0        forks with no free entry
0x058          KILLED      RO      0        candidates that exceeded MAX_MISS
0x05C          TRACKS      RO      0        records transferred on the track port
0x100 + 8*l    LAYER_A[l]  RWI     none     l = 0 to 23: [31:16] stagger (s16), [15:0] z (u16)
0x104 + 8*l    LAYER_B[l]  RWI     none     [29:28] radius group, [27:16] gate (u12), [15:0] R
0x400 + 16*e   CAND_A[e]   RO      none     e = 0 to E-1: [31:16] t, [15:0] x
0x404 + 16*e   CAND_B[e]   RO      none     [31:16] cxt, [15:0] cxx
0x408 + 16*e   CAND_C[e]   RO      none     [27:16] chi, [15:0] ctt
0x40C + 16*e   CAND_D[e]   RO      none     [9:8] state (0 FREE, 1 ACTIVE, 2 DONE,
                                            3 DEAD), [7:5] miss, [4:0] layer
0x800 + 8*b    RADIUS_LO   RWI     none     b = 0 to 255: radius word bits 31:0
0x804 + 8*b    RADIUS_HI   RWI     none     radius word bits 63:32
=============  ==========  ======  =======  ================================================

The counters are 16 bits wide, saturate at 65535, and read as zero in bits
31:16.

5.1 Radius table words
----------------------

The radius table is 64 bits wide and has no write mask. A write to
RADIUS_LO of any word stores its data in a staging register and changes
nothing else. A write to RADIUS_HI of word b writes the 64-bit word
{data, staging register} to word b. A read of RADIUS_LO or RADIUS_HI reads
word b from the SRAM and returns its half. Radius table reads are RWI too:
outside the idle state they get SLVERR and return 0. The staging register is
cleared by ``rst_n``.

5.2 Candidate reads
-------------------

CAND_A to CAND_D can be read at any time. Entries at E or above are
unmapped. The value returned is the entry as it stands in the cycle after
the track output leaves read port 1 free, so a read during a fit sees a
snapshot, and the order against the lane's writes is free. The fields of a
FREE entry other than its state are undefined.

6 Requests that meet
====================

The outcome of every pair of requests that can meet on one address or
resource is listed in the following table.

===================================  ==========================================================
Requests                             Outcome
===================================  ==========================================================
Both write ports on one entry        Cannot occur: a fork or seed targets a FREE entry and the
                                     lane writes an ACTIVE one.
Fork and seed on write port 1        Cannot occur: seeds are loaded before the fit starts and
                                     forks occur only during it.
Write and read of one entry in one   The read returns the written value (bypass).
cycle
Track output and AXI read on read    Track output first; the AXI read waits. Its value is the
port 1                               entry at the cycle of the read.
AXI table write and intake read on   Cannot occur: table writes commit only while idle and run
the radius table                     is 0, and intake then accepts nothing.
AXI write of CTRL while running      Takes effect; clearing run lets the current event finish.
Intake and fit on the hit buffers    Each buffer is owned by one stage at a time: intake, then
                                     vote with directory copy, then fit. Intake of event k+2
                                     waits for event k's buffer.
Directory copy and vote on one       Cannot occur: the copy of an event follows its peak scan.
buffer
Two forks in one cycle               Cannot occur: the lane writes at most one step a cycle.
AXI read and write together          Chosen by the rule of section 4. The other access waits.
Access during rst_n                  SLVERR, no effect.
RADIUS_HI without RADIUS_LO          Writes the staging register's value (0 after reset) as
                                     the low half.
===================================  ==========================================================
