.. ---------------------------------------------------------------------------
.. plan.rst  Specification of the acanthus-tlp receive header processor
.. ---------------------------------------------------------------------------

=====================================
acanthus-tlp receive header processor
=====================================

1. Design
=========

acanthus-tlp is the flit-mode receive TLP header processor of a PCIe 7.0 x4
endpoint. It takes the TLP stream from the data link layer as 512-bit beats,
finds every TLP boundary from the headers alone, expands each header to a
192-bit internal format with a status tag, packs the payload into an 8 KB data
buffer and hands headers and payload to the host interface on the east edge.
It is one flat block in ASAP7 (top module ``acanthus_tlp``) clocked at 1.1 GHz,
with about 50,000 cells, twenty register-file macros and one hard thermal and
process monitor.

The block accepts one beat of sixteen DWs per cycle, which is 64 GB/s against
the 59 GB/s of TLP bytes that the x4 link carries at 128 GT/s (236 TLP bytes in
every 256-byte flit). In sustained traffic it may therefore stall the link on
at most 7.8% of cycles.

The ports and registers are given in the interface specification of the block.
This document gives the formats, the rules and the structure behind them.

2. Input stream
===============

2.1 Beats
---------

A beat is sixteen DWs on ``dl_data`` with a valid bit for each DW on
``dl_dw_valid``. DW *i* occupies ``dl_data[32*i+31:32*i]``, and byte 0 of a DW,
the first byte on the link, is bits 31:24 of that word. The data link layer
packs TLP DWs densely across flits and sends a beat with fewer than sixteen
valid DWs only when it has no further TLP DW at that moment. Valid DWs are
contiguous from DW 0. A beat with any other pattern, an empty pattern included,
is discarded whole and counted in ``LINK_ERROR_COUNT``.

The stream is the sequence of valid DWs. Beat boundaries carry no meaning, so a
TLP may start at any DW and may span any number of beats.

2.2 TLP layout
--------------

Flit mode has no framing tokens. Every TLP is laid out as follows, and its end
is found from its own header.

.. table:: Parts of a TLP in stream order

   ========  ==========================  ===========================================
   Part      Size in DWs                 Source of the size
   ========  ==========================  ===========================================
   Prefixes  0 or more                   each DW whose Type is a prefix type
   Base      3 or 4                      Type bit 5 (1 gives 4 DWs)
   OHC       0 to 7                      OHC field, in the order A, B, C, E
   Payload   0 or 1 to 1024              Length, for types with Type bit 6 set
   Trailer   0 to 3                      TS bits 1:0
   ========  ==========================  ===========================================

The first DW of the base header (DW0) holds the fields below.

.. table:: Base header DW0

   =======  ======  ==========================================================
   Bits     Field   Meaning
   =======  ======  ==========================================================
   31:24    Type    TLP type, see Table 3
   23:21    TC      traffic class
   20:16    OHC     bit 0 OHC-A, bit 1 OHC-B, bit 2 OHC-C, bits 4:3 OHC-E size
   15:13    TS      trailer size
   12:10    Attr    attributes
   9:0      Length  payload or request length in DWs, 0 stands for 1024
   =======  ======  ==========================================================

OHC bits 4:3 give 0, 1, 2 or 4 OHC-E DWs for the codes 0, 1, 2 and 3. OHC-A,
OHC-B and OHC-C are one DW each. The TLP length without prefixes is therefore

  base + A + B + C + E + (Type[6] ? Length : 0) + TS[1:0]

with a Length of 0 read as 1024. A NOP (Type 0x00) is one DW whatever its other
fields hold, and every prefix is one DW.

2.3 Framing of every code
-------------------------

Every one of the 256 Type codes, the eight TS codes and the 32 OHC codes has a
size, so a reserved code never loses the next boundary. Reserved codes are
framed by the same rule as defined ones and the TLP is tagged unsupported.

.. table:: Type codes as decoded

   ============  =============  ====  ====  ============================
   Type          Name           Base  Data  Class
   ============  =============  ====  ====  ============================
   0x00          NOP            1 DW  no    dropped
   0x03          MRd32          3     no    memory request
   0x20          MRd64          4     no    memory request
   0x40          MWr32          3     yes   memory request
   0x60          MWr64          4     yes   memory request
   0x02          IORd           3     no    I/O request
   0x42          IOWr           3     yes   I/O request
   0x04, 0x05    CfgRd0/1       3     no    configuration request
   0x44, 0x45    CfgWr0/1       3     yes   configuration request
   0x0A, 0x0B    Cpl, CplLk     3     no    completion
   0x4A, 0x4B    CplD, CplDLk   3     yes   completion
   0x30..0x37    Msg            4     no    message
   0x70..0x77    MsgD           4     yes   message
   0x4C, 0x6C    FetchAdd       3, 4  yes   atomic request
   0x4D, 0x6D    Swap           3, 4  yes   atomic request
   0x4E, 0x6E    CAS            3, 4  yes   atomic request
   0x5B, 0x7B    DMWr           3, 4  yes   memory request if ``CONTROL``
                                            bit 1 is 1, else reserved
   0x80..0x9F    prefix         1 DW  no    prefix of the next TLP
   all others    reserved       rule  rule  unsupported (reason 1)
   ============  =============  ====  ====  ============================

For a reserved Type the base is 4 DWs when Type bit 5 is set and 3 DWs
otherwise, and a payload of Length DWs follows when Type bit 6 is set. The OHC
field is framed as in Section 2.2 for every type, and TS codes 4 to 7 are
framed as TS bits 1:0 DWs and tagged unsupported (reason 2).

2.4 Prefixes and NOPs
---------------------

The prefixes of a TLP are the prefix DWs that stand directly before its DW0,
counted back to the previous TLP's last DW. A NOP inside a run of prefixes is
dropped like any other NOP and does not end the run. More than four prefixes
tag the TLP malformed (reason 4). Prefix contents are read for the count only
and are not carried in the internal header. NOPs produce no header.

2.5 OHC words
-------------

OHC words follow the base header in the order A, B, C, E. OHC-A and OHC-C are
expanded into the internal header, OHC-B and OHC-E are counted for framing
only. The fields that the rule check reads are given below.

.. table:: OHC-A and OHC-C fields

   =====  =======  ======================================================
   Word   Bits     Field
   =====  =======  ======================================================
   OHC-A  3:0      first DW byte enables (requests)
   OHC-A  7:4      last DW byte enables (requests)
   OHC-A  8        PASID valid (PV)
   OHC-A  31:12    PASID
   OHC-C  7:0      stream ID
   OHC-C  11:8     stream flags
   =====  =======  ======================================================

For completions the OHC-A word holds completion fields (status, lower address
bits, destination segment). The block carries it whole and applies no rule to
it. Without OHC-A a request has first byte enables of 1111 and last byte
enables of 0000 for a Length of 1 and 1111 otherwise.

3. Internal header format
=========================

Each TLP other than a NOP leaves the block as one 192-bit header. The fields are
listed below, bit 0 first.

.. table:: Internal header, 192 bits

   ========  ============  ========================================================
   Bits      Field         Content
   ========  ============  ========================================================
   7:0       type          DW0 Type
   10:8      tc            DW0 TC
   15:11     ohc           DW0 OHC
   18:16     ts            DW0 TS
   21:19     attr          DW0 Attr
   32:22     length        Length in DWs, 1 to 1024 (a Length field of 0 gives 1024)
   64:33     dw1           base header DW1
   128:65    address       4-DW base: {DW2, DW3}. 3-DW base: {32'h0, DW2}
   160:129   ohc_a         OHC-A word, 0 when absent
   168:161   stream_id     OHC-C bits 7:0, 0 when absent
   172:169   stream_flags  OHC-C bits 11:8, 0 when absent
   183:173   data_address  DW address of the first payload DW in the data buffer
   186:184   prefix_count  number of prefixes, 5 for more than four
   188:187   status        0 good, 1 malformed, 2 unsupported
   191:189   reason        reason code within the status class, 0 when good
   ========  ============  ========================================================

``data_address`` is the buffer write pointer at the TLP's first payload DW, and
for a TLP without payload it is the pointer at the point where its payload
would have started. The host reads the payload length from ``type`` and
``length``.

4. Type rules
=============

The rule check applies the rules below to every TLP. A malformed tag takes
precedence over an unsupported one, and within a class the lowest reason code
is reported. The payload of a tagged TLP is still packed, so the host frees it
like any other.

.. table:: Malformed reasons (status 1)

   ======  =====================================================================
   Reason  Rule that fails
   ======  =====================================================================
   1       Length: a type with data whose length exceeds ``MAX_PAYLOAD``; an I/O
           or configuration request whose length is not 1; FetchAdd or Swap
           with a length other than 1 or 2; CAS with a length other than 2, 4
           or 8
   2       Byte enables of memory, I/O and configuration requests: for a length
           of 1 the last byte enables must be 0000; for a longer request both
           first and last byte enables must be non-zero
   3       4 KB crossing: a memory request (MRd, MWr, and DMWr while it is a
           memory request) for which address bits 11:2 plus the length exceed
           1024
   4       More than four prefixes
   5       Trailer size against type: TS bits 1:0 of 2 or 3 (a MAC trailer) on a
           TLP without OHC-C
   6       An I/O or configuration request without OHC-A
   7       Byte-enable order, while ``CONTROL`` bit 2 is 1: a memory request (as
           for reason 3) of 3 DWs or more, or of 2 DWs with address bit 2 set,
           whose first DW byte enables are not 1111, 1110, 1100 or 1000, or
           whose last DW byte enables are not 1111, 0111, 0011 or 0001
   ======  =====================================================================

.. table:: Unsupported reasons (status 2)

   ======  =====================================================================
   Reason  Rule that fails
   ======  =====================================================================
   1       Type is reserved (not in the table of Type codes, or DMWr while
           ``CONTROL`` bit 1 is 0)
   2       TS code 4 to 7
   3       A request with OHC-A and PV set whose PASID is not in the enabled set
   4       A TLP with OHC-C whose stream ID is not in the enabled set
   ======  =====================================================================

A type with data is any Type with bit 6 set, reserved ones included, so a
reserved type whose length exceeds ``MAX_PAYLOAD`` is tagged malformed.
The address of a memory request is DW2 bits 31:2 for a 3-DW base and DW3 bits
31:2 for a 4-DW base. ``MAX_PAYLOAD`` codes 0 to 5 allow 32, 64, 128, 256, 512
and 1024 DWs, and codes 6 and 7 allow 1024. A PASID is enabled when its bits
19:6 equal ``PASID_BASE`` bits 19:6 and bit *n* of the 64-bit PASID enable
set is 1, where *n* is PASID bits 5:0. A stream ID is enabled when its bits
7:5 equal ``STREAM_BASE`` bits 7:5 and bit *n* of ``STREAM_ENABLE`` is 1,
where *n* is the stream ID bits 4:0. Requests are the memory, I/O,
configuration and atomic requests and messages.

A Deferrable Memory Write (DMWr, Type 0x5B with a 3-DW base and 0x7B with a
4-DW base, both with data) is judged by ``CONTROL`` bit 1 (Section 5.10).
With the bit at 0 it is a reserved type. It is then unsupported with reason
1, unless one of the malformed rules that apply to every TLP with data fails
first (reason 1 for the length against ``MAX_PAYLOAD``, 4 and 5). With the
bit at 1 it is judged as the MWr of the same base (MWr32 for 0x5B, MWr64 for
0x7B) with the same fields, and every rule that an MWr follows applies
(malformed 1 to 5 and unsupported 2 to 4). Malformed 6 does not apply,
because a memory request needs no OHC-A. Framing is the same at both values,
because the size rule for reserved types already gives a DMWr its base and
payload. The class decode of each lane reads ``class_type``, which a small
module of its own derives from the Type. It gives the MWr of the same base
for a DMWr while the bit is 1 and the received Type otherwise. The internal
header always keeps the received Type.

Reason 7 is the optional byte-enable rule of the PCI Express Base
Specification (First/Last DW Byte Enables Rules), from release 1.3 on. It
applies only while ``CONTROL`` bit 2 is 1, and the bit is 0 after reset, so
with the bit at 0 every TLP gets the tag of release 1.2. A Length field of 0
counts as 1024 DWs. A request of 1 DW, and one of 2 DWs whose address is QW
aligned, is never checked. Without OHC-A the implied byte enables (1111 and
1111) pass. Because reason 7 is the highest malformed code, a request whose
byte enables are zero keeps reason 2, and any other malformed rule that
fails is reported in its place. A lane's ``byte_enable_order`` module applies
the rule after the release 1.2 status and reason are formed, and synthesis
keeps it whole, so that the change could be made in the metal layers of the
release 1.2 layout (*acanthus-tlp integration*, Section 9).

5. Structure and pipeline
=========================

5.1 Units
---------

The block contains the units below, one module each.

.. table:: Units

   ===================  ==================================================================
   Module               Function
   ===================  ==================================================================
   beat_input           input register at the west pins, valid-pattern check, beat queue
   boundary_search      per-position decode, start chain, lane assignment, carry
   header_extract       one per lane: selects prefixes, base and OHC words
   header_decode        one per lane: expands to the 192-bit format
   rule_check           one per lane: type rules and status tag
   payload_packer       compacts payload DWs and writes packed rows to the data buffer
   header_store         four banks of three 64x64 macros, four reads per cycle in age order
   data_store           eight 128x64 macros as 128 rows of 512 bits, one read port
   control_registers    configuration packet engine and register file
   monitor_interface    trim and enable registers, code capture, both crossings
   ===================  ==================================================================

The lane count is the top parameter ``LANES`` (3 to 5 accepted). It sets the
number of TLP starts taken per cycle and the number of extraction, decode and
rule-check lanes. The first synthesis gave 38,137, 40,349 and 48,000 cells for
three, four and five lanes, so the block is built with five, the count nearest
the planned 50,000 cells. Its default comes from the define
``ACANTHUS_LANES`` so that the testbench can be built for every value without
overriding a parameter.

5.2 Pipeline
------------

Each stage is one cycle of ``clk``. A beat accepted in cycle 0 moves as below
when its headers are complete in that beat and in the next one.

.. table:: Pipeline stages

   =====  ==========================================================================
   Stage  Work
   =====  ==========================================================================
   0      beat captured in the input register at the west pins
   1      per-position decode into the head register: for each DW position the
          size of the element starting there and the next header position
   2      start chain from the carry, up to ``LANES`` starts, carry for the next
          beat, payload mask
   3, 4   extraction in two rotator halves, OHC-A and OHC-C aligned
   5      field expansion and rule check, status tag
   6      header store write
   7      store read address
   8      macro read data, age-order rotation into the east output register
   =====  ==========================================================================

A header is therefore on the east pins nine cycles after the beat that holds
its last header DW (*acanthus-tlp interface*, Section 2.1) was accepted, with
the store empty and the host ready. The fifth header of a beat that starts
five TLPs follows one cycle later, because the east port has four lanes. A
header taken with the next beat as look-ahead (Section 5.5) is on the pins
eight cycles after that next beat when it follows at once.

5.3 Start chain and carry
-------------------------

Stage 2 is the only loop that must close in one cycle. It holds the carry,
which is the number of DWs still to skip before the next element, and the
count of prefixes seen at the end of the last beat. Stage 1 has already
resolved, for every DW position, the position of the next header DW0 after a
TLP starting there, with NOPs and prefixes skipped. From these it also builds
the later starts and the carry out for every possible entry position, so
stage 2 only selects one row of those tables by the entry position that the
carry gives. A carry that spans many beats of payload falls by the number of
valid DWs in each beat.

5.4 Beat queue and holds
------------------------

The beat queue is the decoded head register of stage 1 and one raw skid
entry behind the input register. A beat that holds more than ``LANES``
headers stays in stage 2 for another cycle. ``dl_ready`` is a register set
from the free entries, so a beat accepted while stage 2 holds always has a
place. A queue of three decoded entries, as first planned, would let a beat
wait longer and was not needed for throughput.

5.5 Headers that span beats
---------------------------

Extraction takes the headers of each beat in that beat's slot. A header that
runs into the next beat is extracted with that beat as look-ahead when the
next beat is present in stage 1 and the current beat is full. Otherwise the
other headers of the slot go ahead, and the split header is completed from a
carry-over register of six DWs and extracted in the slot of the beat that
completes it. Prefix contents are never carried, so the register holds only
the base header, OHC-A and OHC-C. OHC-B and OHC-E words are never read. The
same register serves a header spread over several short beats and prefixes
that end a beat. Only such a header can add a header to the next slot, and
if that slot is then full the slot takes a second cycle. This follows an
idle gap or a short beat, so sustained throughput is unchanged.

5.6 Lanes and banks
-------------------

The *k*-th TLP of the block goes to lane *k* mod ``LANES`` and to bank *k*
mod 4. With four lanes lane *k* therefore always writes bank *k*. With three
lanes a rotation on the write side maps lanes to banks. With five lanes, as
built, a queue of three headers stands in front of the banks, and stage 2
takes no more starts than the banks and that queue can absorb (the excess
over four headers a cycle, carried from cycle to cycle, never exceeds three).

5.7 Payload packer
------------------

The packer compacts the payload DWs of each beat, in stream order, and appends
them to a staging register of two rows. It writes the lowest row that holds
unwritten DWs in every cycle in which there is one, with a bit mask, so no
payload DW waits more than two cycles after its beat leaves stage 2. The
committed write pointer counts the DWs that have been written into the macros
and is published on ``host_data_wr_ptr``.

5.8 Header store read side
--------------------------

Header *k* is held in bank *k* mod 4 at entry *k*/4 mod 64. The four oldest
headers that the host has not taken lie in four different banks, so they are
read together and rotated into age order in the east output register. Each
bank reads ahead the entry after the one on the pins, and ``host_hdr_ready``
selects the read address and the output hold directly, so the host can take
four headers in every cycle. A header that the host did not take stays on the
pins.

5.9 Latency and throughput
--------------------------

The worst latency with the store empty follows from the beat queue. A beat
waits behind at most one beat that takes two cycles in stage 2, and its own
second cycle adds one, so a header issued in stage 2 is delayed by at most
three cycles against the nine of Section 5.2, which gives 12. The bound is 14
cycles, which is the controller's receive budget. The latency runs of the
testbench measure the worst case, back-to-back 3-DW TLPs that start six, five,
five and six TLPs in consecutive beats.

With the host always ready the input stalls only on a beat that starts more
than ``LANES`` TLPs, on a beat that starts more than four while the
three-header queue in front of the banks is full (five lanes, Section 5.6),
and in the rare case of Section 5.5. Stalls for space are given in the
interface specification.

5.10 Configuration registers
----------------------------

The configuration unit holds the registers of the interface specification.
The fields below set the function of the block.

.. table:: Register fields that set the function

   ===================  ==========  ==============================================
   Field                Reset       Use
   ===================  ==========  ==============================================
   ``CONTROL`` bit 0    1           receive enable, ``dl_ready`` is low at 0
   ``CONTROL`` bit 1    0           DMWr enable, read by the class decode of
                                    every lane in stage 5 (Section 4)
   ``CONTROL`` bit 2    0           byte-enable order check, read by the rule
                                    check of every lane in stage 5 (Section 4)
   ``ID``               0x41430103  version 1.3, read only
   ===================  ==========  ==============================================

The ``CONTROL`` bits are written in the cycle in which the configuration
engine takes the data word of a ``CONTROL`` write from its command queue.
Bit 1 feeds the class decode and bit 2 the rule check without a further
register. A TLP whose header is in stage 5 in the cycle after that write
edge, or later, is judged with the new value, and one whose header was in
stage 5 at or before it with the old one. Each lane reads the bits once for
each header, in the one cycle of stage 5, so each TLP is judged wholly under
one value.

The status word of the write is loaded into the reply register no earlier
than the cycle after the write edge, and a header reaches stage 5 at least
four cycles after its last header DW (*acanthus-tlp interface*, Section 2.1)
is accepted. A DMWr whose last header DW is accepted at or after the first
edge at which ``cfg_rsp_valid`` is high with that status word is therefore
judged with the new value. The outcomes at the pins are
given in the interface specification (Requests that meet). The malformed and
unsupported counters count the tag that the header carries.

6. Memories
===========

Both stores use the kit's 1R1W register files, with separate read and write
clock pins, both on ``clk``.

.. table:: Memories

   ============  ====================  =====  =========================================
   Store         Macro                 Count  Organization
   ============  ====================  =====  =========================================
   Header store  fakeregfile_64x64     12     4 banks, each three macros side by side,
                 (8.36 x 28.0 um)             64 entries of 192 bits
   Data buffer   fakeregfile_128x64    8      128 rows of 512 bits (8 KB), written one
                 (8.36 x 33.6 um)             row per cycle with a bit mask
   ============  ====================  =====  =========================================

The kit ships these macros without a usable simulation model, so the project
has its own. A read of a row that is written at the same clock edge returns
unknown values for the whole row, which is how a 1R1W macro commonly behaves.
The design never uses such a read. The header store reads only entries that
were written at an earlier edge. When the host reads the data buffer row that
the packer writes at the same edge, the data is taken from the packer's
staging register instead. The macros have a typical timing view only, so their
timing is derated by 10% and figures that depend on them are estimates.

7. Clocks, resets and modes
===========================

7.1 Clocks
----------

.. table:: Clocks

   =========  =========  =====================================================
   Clock      Frequency  Source and use
   =========  =========  =====================================================
   clk        1.1 GHz    west edge at mid-height, all logic except the monitor
   mon_clk    100 MHz    south edge below the monitor, asynchronous to clk
   =========  =========  =====================================================

Uncertainty is 30 ps for setup and 10 ps for hold, and 5% OCV applies to cells
and nets. The register files' write clocks arrive about 40 ps ahead of the
registers at the fast corner, and their read clocks with the registers (the
floorplan document of the block, Section 7, derives the offset).

7.2 Resets
----------

Each clock domain has its own reset input (``rst_n`` for ``clk``, ``mon_rst_n``
for ``mon_clk``), asserted asynchronously and released through a two-flop
reset synchronizer in that domain. All other flops use a synchronous reset from
the synchronizer output, so that they have scan twins. In ``test_mode`` the
synchronizer outputs are held released.

While the core reset is asserted, ``dl_ready``, ``cfg_cmd_ready``,
``host_rd_ready``, ``host_free_ready``, ``host_hdr_valid``, ``cfg_rsp_valid``
and ``host_rd_valid`` are forced to 0 at once by the synchronizer output, not
at the next clock edge, so no port takes a transfer while its logic is in
reset. In the same way the monitor reset forces the monitor's ``enable`` low at
once, so the monitor never runs on the power-up value of its enable register.
A reset of one domain leaves the other domain running. The effect of
each reset at the ports is given in the interface specification.

7.3 Monitor crossings
---------------------

The monitor code crosses into the core domain as a held 12-bit word qualified
by a four-phase request and acknowledge handshake with two-flop synchronizers.
Trim and enable cross the other way by the same scheme. A reset pulse of one
side can be shorter than the other side's clock, so the rules below apply.

* A side that leaves reset waits until it sees the other side's handshake
  level at 0 before its first request. The synchronizer of that level resets
  to 1, so that it never reads a false 0.
* After a core reset the trim request is held at 0 for 64 core cycles (more
  than four ``mon_clk`` periods) before that wait begins, so an acknowledge
  that belongs to a request from before the reset has ended first.
* The held words themselves are not reset.
* The core sends trim and enable again after either domain leaves reset. It
  learns of a monitor reset from the monitor domain's synchronized reset
  level.
* ``MONITOR_CODE`` is marked not valid until a code captured after the last
  reset of either domain has arrived.

7.4 Modes
---------

There are two timing modes. In ``func``, ``scan_en`` and ``test_mode`` are 0.
In ``shift`` both are 1, and ``clk`` and ``mon_clk`` are driven at 100 MHz from
one tester source, so they are timed as one synchronous pair.

8. Scan
=======

Full scan uses 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]`` whose
lengths differ by at most one flop. The chains are stitched by location after
the first global placement and again by clock leaf once the clock tree is
built, and the final order is handed to the tester. The monitor-domain flops sit at the end of one
chain behind a lockup latch. The reset synchronizer flops need an asynchronous
reset, which no scan flop of the kit has, so they stay out of the chains and
are listed. No chain ends on the first stage of a synchronizer. Clock gates are
the kit's ``ICGx1_ASAP7_75t_R`` behind a wrapper, with the test enable tied to
``scan_en``.

9. Monitor
==========

The monitor cell ``thermal_process_monitor`` is a black box of 12 x 12 um with
the pins ``clk``, ``enable``, ``trim[7:0]``, ``code[11:0]``, ``code_valid``,
``VDD`` and ``VSS``. Signal pins are on M5 and supply pins on M6, and the LEF
obstructs M1 to M4 over the whole cell. The code and its valid change 1.5 ns
after the rising edge of ``clk``. Trim and enable need 0.8 ns of setup and
0.3 ns of hold. The cell draws 0.8 mW from the core supply.

For simulation the project's model raises ``code_valid`` for one cycle in every
fourth ``clk`` cycle while ``enable`` is 1, with a code of
{sample count bits 3:0, trim}, where the sample count advances with every code.
With ``enable`` at 0 the model holds its outputs and raises no valid.

The monitor's centre is placed 40% of the die width from the west edge, at
half the die height. A keep-out of 5 um around it holds a hard placement
blockage and routing blockages on M1 to M4.

10. Floorplan
=============

Data flows from the west pins to the east pins. The monitor stands at 40% of
the die width from the west edge and at half the height, inside its keep-out.
The twenty register files stand east of it as two back-to-back column pairs,
the data buffer pair facing the lane bands and the header store pair facing
the output strip along the east edge. The outline is sized so that the
synthesized cells, every flop counted as its scan twin, fill 52% of the core
area that the macro pairs with their pin channels and end halos and the
keep-out leave free. The floorplan document of the block derives every size
and margin from the macros' pin access and gives the arithmetic.

.. table:: Main sizes, run 11

   ===================================  ========================
   Item                                 Value
   ===================================  ========================
   Cell area with scan flops            8,250.4 um2
   Macro pairs, channels and keep-out   6,947.5 um2
   Core area needed at 52%              22,813.7 um2
   Die                                  125.334 x 188.001 um
   Die area                             23,562.9 um2
   Utilization of the free area         51.6%
   ===================================  ========================

11. RTL freeze
==============

The RTL was frozen at commit c10f88b, and the outline with it. The outline
is now a die of 125.334 by 188.001 um (23,562.9 um2), exactly 1.5 times as
high as it is wide, with a core of 123.174 by 186.300 um (22,947.3 um2). The
first frozen die was 0.459 um taller, because the rounding to whole rows had
been applied to the die and not to the core. A later change of the RTL needs
a reason from a sign-off report, a review finding or a failing test, and is
recorded with it. The changes since the freeze are listed below.

.. table:: RTL changes after the freeze

   ========================  ==================================================
   Unit                      Change and reason
   ========================  ==================================================
   Boundary search           The look-ahead of each slot selects its start and
                             its existence flags by matching the start index
                             against constants, and the hold decision does the
                             same, so that no read of exists, start or
                             start_prefixes can leave its range. Synthesis had
                             warned that the reads at lines 442 to 445 could
                             pass the end of the arrays, which gives
                             an unknown value in four-state simulation and an
                             arbitrary one in the netlist.
   Configuration registers   The command queue head is selected by matching
                             the two-bit read pointer against the three
                             entries, for the same warning at line 74. Pointer
                             value 3 now reads zero.
   Header decode,            ``CONTROL`` bit 1 enables Deferrable Memory
   configuration registers   Writes, and ``ID`` reads 0x41430101 (Sections 4
                             and 5.10). This is the added function of release
                             1.1 (Section 12).
   ========================  ==================================================

With the first two changes, the synthesized area of the release 1.0 RTL was
8,250.4 um2 with scan flops (47,763 cells), which fills 51.6% of the
15,999.8 um2 that the macro pairs and the keep-out leave free. The same
synthesis script gave 47,876 cells for the RTL of release 1.1 (run 18).

12. Release 1.1 as a change of the 1.0 layout
=============================================

Release 1.0 (commit 8117489) had no ``CONTROL`` bit 1, tagged every DMWr as
a reserved type and read ``ID`` 0x41430100. Release 1.1 added Deferrable
Memory Writes as a change of the signed-off 1.0 layout, without a new
floorplan, placement or clock tree, so that the views that the chip took
from 1.0 stayed valid outside the changed logic. Its RTL, reference model and
testbench changes were kept at the time as patches and applied to a copy of
the frozen 1.0 files.

The method was a class type substitution. The RTL confined the change to the
Type that the class decode of each lane reads (``class_type``) and to the
configuration registers. The change stage started from the routed 1.0
database, placed one copy of the class type module on the Type register
outputs of each lane, drove from it only the loads inside the cone of that
lane's changed points, and took the reply bits from the new synthesis. The
new register joined scan chain 7 and was clocked from a leaf that already
clocks configuration registers. Only the nets whose pins changed were routed
again, and timing was repaired on the new cells alone. The result was 96
cells added, 20 removed, none moved or resized and 309 nets routed again
(run 18). Sign-off compared the layout with 1.0 through a frozen table of
ports, pins, pin order, outline, placement and clock tree, whose only
exceptions were the generated lists of removed and added cells (sign-off
runs 9 to 11).

Releases 1.0 and 1.1 are rebuilt from commit 69f0477. ``make signoff`` there
rebuilds the 1.0 layout to the GDS, makes release 1.1 on it and signs off
both.

13. Release 1.4, the 1.1 GHz speed grade
========================================

13.1 What is kept
-----------------

Release 1.4 is the function of release 1.3 closed with ``clk`` at 0.909 ns
(1.1 GHz) at the slow corner. The registers, ports, ``ID`` (0x41430103) and
the cycle behaviour at every port stay those of release 1.3 (*acanthus-tlp
interface*, Sections 2.1 and 2.2): a header reaches the pins exactly 9 cycles
after its beat with the store empty, except the fifth header of a beat that
starts five TLPs, which follows one cycle later because the east port has
four lanes. The committed pointer passes a payload DW within 8 cycles, a row
read takes exactly 3, the boundary carry one cycle, and both ready inputs are
unregistered. No pipeline stage is added on any of these paths. The outline,
every pin's side and position, the monitor's place and keep-out, the 20
register files and the five lanes also stay, so that the abstract of release
1.4 equals that of release 1.3. The layout is new on all layers.

The port budgets stay in picoseconds, because the neighbours' delays to and
from the pins do not shrink with the clock. At 909 ps less 30 ps of
uncertainty, the block keeps the internal time below for each edge.

.. table:: Internal time of the port paths at 0.909 ns

   ============  ===========  ==============  ==============
   Edge          Budget (ps)  Left, 1.0 GHz   Left, 1.1 GHz
   ============  ===========  ==============  ==============
   West          400          570 ps          479 ps
   East          550          420 ps          329 ps
   North         500          470 ps          379 ps
   ============  ===========  ==============  ==============

The register files' full-rate power for the drop becomes 2.2 mW (64x64) and
3.3 mW (128x64). The functional SDC bounds the reset and crossing paths by
one core cycle, now 909 ps, and times the scan ports in functional mode at
364 ps, 40% of the period.

13.2 Starting point
-------------------

Run 23 synthesized the release 1.3 function at 0.909 ns and laid it out on the
release 1.2 floorplan and flow, through global route with its repair, with
scan flops, clock gates, 5% OCV and the uncertainty in. Its path classes
(``make path-classes`` on the global-route database, wires estimated from the
global routes) are compared below with run 21, the layout of release 1.2 at
1.0 GHz, and with the estimate that subtracts 91 ps from run 21. The boundary
carry (``carry_*`` of the boundary search, stage 1 into stage 2) is a class
of its own. Setup is at the slow corner, hold at the fast corner.

.. table:: Slack by path class before any fix (ps)

   =====================  ================  ========  ==============  ==========================================
   Class                  Run 21, 1.0       Estimate  Run 23, 0.909   Worst setup path in run 23
   =====================  ================  ========  ==============  ==========================================
   West inputs            +213.6, +10.0     +123      +252.8, +7.2    ``dl_data`` to the input register
   West output            +109.7, +78.5     +19       +55.9, +132.9   ``dl_ready``
   East inputs            +11.0, +14.6      -80       -17.7, +6.6     ``host_hdr_ready`` to a lane's clock gate
   East outputs           +45.9, +44.2      -45       +12.8, +35.7    lane register to ``host_hdr_data``
   North streams          +101.3, +20.1     +10       +46.5, +13.9    ``cfg_cmd_data`` to the reply register
   Register to register   +40.5, +10.2      -50       +11.5, +5.0     into ``carry_at_or_after``
   Boundary carry         +34.4 (run 17)    -57       +11.5, +33.4    into ``carry_at_or_after``
   Register-file write    +51.8, +17.3      -39       +39.9, +7.4     lane header into a bank's write data
   Register-file read     +11.0, +10.2      -80       -9.1, +6.6      ``host_hdr_ready`` to a bank's read address
   Crossings              +599.8, +28.6     n/a       +467.2, +25.8
   Scan shift             +4,694.7, +10.2   n/a       +4,659.4, +5.0
   =====================  ================  ========  ==============  ==========================================

The estimate took the paths of run 21 as they were. Synthesis at 0.909 ns
built faster logic on them (49,426 cells against 48,040 for release 1.3),
and repair at placement, after the tree and on the global routes recovered
most of the rest, so that only the two classes that start at
``host_hdr_ready`` fail. The worst total is -19.4 ps (TNS -165 ps) after
repair on the global routes. Counted as sign-off counts them, without tap
cells, the cell area is 9,337.8 um2 and the SLVT share 12.3% after global
route (8.6% at placement), with 961 hold cells, 78 of them at scan inputs.

13.3 Fixes by class
-------------------

Both failing paths start at ``host_hdr_ready``, which arrives 550 ps after the
mean clock edge and fans out to the 84 read address and enable pins of the
header store, the output lane gates and the read-side counters. Each fix
below acts at the cause and adds no stage. The table gives the fixes as
built, after the review of the plan (*design review of plan*, findings S7 to
S9) and runs 24 to 30.

.. table:: Fix of each class and its cost

   =====================  ================================================  ==============================================
   Class                  Cause and fix                                     Cost
   =====================  ================================================  ==============================================
   East inputs            Each output lane had one clock gate for 192       12 more clock gates (about 4 um2), no hold
                          flops, so the tree put the gate about 140 ps      cells. The four gates of a lane share one
                          ahead of its registers, and the gate's enable     load select, which synthesis builds once
                          from ``host_hdr_ready`` had to meet that early
                          edge. Each lane now has four gates of 48 flops,
                          which the tree places one level deeper (48 ps
                          later in run 24). The kit's DC clock gates,
                          whose enable setup is 117 ps, are barred.
   Register-file read     The read address and enable must reach the        One branch of 12 pins with a driver and four
                          pins between the register files' 50 ps of hold    delay stages, a few um2. No RTL change
                          at the fast corner and their setup at the slow
                          corner. Behind buffers on the register tree
                          the read clocks came 5 ps after the registers'
                          mean at the slow corner and 17 ps after it at
                          the fast corner, which narrowed that window at
                          both ends. They now hang on a branch of their
                          own from the clock port, set 15 ps after the
                          mean at the fast corner, which puts them about
                          37 ps after it at the slow corner (clock
                          arrival). The ready as the last select, the
                          first fix, made the address path too short for
                          hold and was taken back (finding S7, runs 24 and
                          28). The repairs may not put hold cells on the
                          ready inputs' buffer trees, so that only the
                          branch that needs padding pays for it.
   Boundary carry         Met by 11.5 ps. Stage-1 and stage-2 registers     none
                          stay placed together.
   East outputs           Met by 12.8 ps in run 23, the lane registers      none
                          near the east pins.
   Register-file write    Met at both corners. The same offset serves       116 hold cells at write pins in run 32 (8.2
                          both stores. In run 23 the write clocks were      um2), none in run 23
                          28.7 to 32.8 ps ahead of the registers at the
                          fast corner, with setup +39.9 ps and hold +7.4
                          ps and no padding on write pins. In run 31 they
                          were 25.0 to 28.9 ps ahead, short of the 40 ps
                          asked (finding S10, open), and in run 32 the
                          class has setup +67.7 ps and hold +10.2 ps with
                          116 hold cells at write pins.
   =====================  ================================================  ==============================================

Timing repair keeps its margins (20 ps at global route, hold padding only
where 5 ps of setup remains), and Vt swaps are left to the repair, within the
budget below. A load of ``test_mode`` more than 20 um from the port's
inverter gets a buffer beside it in the clock-tree stage, so that the timing
models and sign-off's timer agree on the reset-gated outputs (*acanthus-tlp
integration*, Section 12.2).

13.4 Budgets
------------

The budgets of the grade are derived from release 1.3 (sign-off run S27) and
stand as goals in the sign-off configuration.

.. table:: Budgets of release 1.4

   ======================  ============  ==========  ==============================================
   Figure                  Release 1.3   Budget      Derivation
   ======================  ============  ==========  ==============================================
   Cell area, spares in    9,169.5 um2   9,650 um2   +1.0% from synthesis at 0.909 ns, +4.0% for
                                                     upsizing and hold cells at the shorter period
   Total power, typical    78.603 mW     87.6 mW     register files 2.2 and 3.3 mW (+4.8 mW), logic
                                                     27.04 mW scaled by 1.1 and 5% for upsizing
                                                     (+4.2 mW)
   SLVT share of cells     10.5%         15%         limit 25%; run 23 12.3% at global route
   Hold cells              814           2,500       of which at most 800 at scan inputs
   Drop at monitor pins    0.41%         1.0%        specification
   ======================  ============  ==========  ==============================================

13.5 Freeze
-----------

The RTL of release 1.4 is frozen after the first routed pass at 0.909 ns.
A later RTL change needs a reason from a sign-off report, a review finding or
a failing test, and each RTL change for timing names the path that called
for it with its slack before and after (run records from run 23 on).

The first routed pass at 0.909 ns was run 30, and the RTL of release 1.4 was
frozen with it at commit 712032a. The only RTL change of the grade is the
split of each output lane's clock gate, which the enable path from
``host_hdr_ready`` called for (-17.7 ps at global route in run 23, clocked
48 ps later in run 24). Setup still missed by 13.4 ps at sign-off (run S29),
on paths that the next change had to take at the clock leaves of the
read-side counters and the lane registers' rotation select (record
``run30.rst``). Run 32 took them there with no RTL change: the registers
that ``host_hdr_ready`` reaches with under 30 ps of slack after the register
tree are clocked 25 ps after the mean at the slow corner, by their own clock
pins or by their lane gates', and the ECO stage pads the header store's read
pins that hold repair leaves under 3 ps with a delay cell each (record
``run32.rst``).
