====================
Condor-FTU Interface
====================

Condor-FTU takes four MAC streams, gives every frame a pass or drop verdict,
and sends the passed frames to the emulator bridge on one merged stream.
Software sets it up and reads its counters over an AHB-Lite port. Inside, each
port has a flow slice, the hardened partition ``flow_slice``, whose ports are
given here too because the partition is built and timed on its own. The rules
behind what the ports show are in the Condor-FTU Specification.

A cycle is a ``clk`` cycle unless it is said otherwise, and an edge is a rising
edge. A stream transfer (a beat) happens at an edge at which ``tvalid`` and
``tready`` are both high.


Stream conventions
==================

Byte ``b`` of a frame is in beat ``b / 32`` at ``tdata[8*(b%32) +: 8]``, and
byte 0 is the first byte on the wire (byte 0 of the destination MAC address).
``tkeep`` is all ones on every beat but the last, where it is contiguous from
bit 0 with at least one bit set. The frame length in bytes is 32 x (beats - 1)
plus the ones in the last ``tkeep``. Other ``tkeep`` patterns are not
supported and give a wrong length. ``tuser`` is read only on the beat with
``tlast``, where 1 marks a bad frame.


Ports of condor_ftu
===================

Budgets are input or output delays against the port's clock, counted from the
mean clock arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 9 22 10 24

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Function
   * - ``clk``
     - in
     - 1
     -
     - south, beside the keep-out
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - none
     - south, beside ``clk``
     -
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - west
     -
     - fabric clock, 400 MHz
   * - ``hresetn``
     - in
     - 1
     - none
     - west
     -
     - AHB reset, active low
   * - ``macN_tdata`` (N = 0 to 3)
     - in
     - 256
     - ``clk``
     - north, over slice N
     - 0.4 ns
     - MAC N stream data
   * - ``macN_tkeep``
     - in
     - 32
     - ``clk``
     - north
     - 0.4 ns
     - byte enables
   * - ``macN_tlast``, ``macN_tuser``, ``macN_tvalid``
     - in
     - 1
     - ``clk``
     - north
     - 0.4 ns
     - last beat, bad frame at ``tlast``, valid
   * - ``macN_tready``
     - out
     - 1
     - ``clk``
     - north
     - 0.4 ns
     - ready, from a flip-flop
   * - ``emu_tdata``
     - out
     - 256
     - ``clk``
     - south, centred
     - 0.5 ns
     - merged stream data
   * - ``emu_tkeep``
     - out
     - 32
     - ``clk``
     - south
     - 0.5 ns
     - byte enables
   * - ``emu_tlast``, ``emu_tvalid``
     - out
     - 1
     - ``clk``
     - south
     - 0.5 ns
     - last beat, valid
   * - ``emu_tdest``
     - out
     - 2
     - ``clk``
     - south
     - 0.5 ns
     - port number of the frame
   * - ``emu_tready``
     - in
     - 1
     - ``clk``
     - south
     - 0.5 ns
     - bridge ready
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - west, low
     - 1.1 ns
     - AHB-Lite select, direction, bus ready
   * - ``ahb_haddr``
     - in
     - 16
     - ``hclk``
     - west
     - 1.1 ns
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - west
     - 1.1 ns
     - transfer type
   * - ``ahb_hsize``, ``ahb_hburst``
     - in
     - 3
     - ``hclk``
     - west
     - 1.1 ns
     - size, burst (ignored)
   * - ``ahb_hprot``
     - in
     - 4
     - ``hclk``
     - west
     - 1.1 ns
     - protection (ignored)
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - west
     - 1.1 ns
     - write data
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - west
     - 1.1 ns
     - transfer done, error
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - west
     - 1.1 ns
     - read data
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static
     - west, low
     -
     - test mode, scan shift enable
   * - ``scan_in``
     - in
     - 5
     - all
     - west, low
     - 2.0 ns in ``shift``
     - chains 0 to 3 on ``clk``, chain 4 on ``hclk``
   * - ``scan_out``
     - out
     - 5
     - all
     - west, low
     - 2.0 ns in ``shift``
     - chain outputs

``test_mode`` and ``scan_en`` are 0 in ``func``. In RTL the chains are not yet
stitched: ``scan_in[3:0]`` runs through the four slices in series and
``scan_out[4]`` is 0. The chains are stitched after placement.


Ports of flow_slice
===================

The slice has the same ports in all four instances, and they hold one budget
(Condor-FTU Specification, section Slice port budgets).

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 15 46

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - south
     - core clock, raw core reset (the slice synchronizes it)
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - south
     - test mode, scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - south
     - scan chains (``scan_out`` is 0 in RTL)
   * - ``mac_tdata``
     - in
     - 256
     - north
     - MAC stream data
   * - ``mac_tkeep``
     - in
     - 32
     - north
     - byte enables
   * - ``mac_tlast``, ``mac_tuser``, ``mac_tvalid``
     - in
     - 1
     - north
     - last beat, bad frame at ``tlast``, valid
   * - ``mac_tready``
     - out
     - 1
     - north
     - ready, from a flip-flop
   * - ``fwd_tdata``
     - out
     - 256
     - south, west half
     - every accepted beat, two registers after the input register
   * - ``fwd_tkeep``
     - out
     - 32
     - south
     - byte enables of the beat
   * - ``fwd_tlast``, ``fwd_tuser``, ``fwd_tvalid``
     - out
     - 1
     - south
     - last beat, ``tuser`` of the beat, valid (one cycle per beat, no ready)
   * - ``fwd_room``
     - in
     - 1
     - south
     - the egress has room, and low makes the slice lower ``mac_tready``
   * - ``vrd_valid``
     - out
     - 1
     - south
     - one-cycle pulse per frame, at E8, from a flip-flop
   * - ``vrd_pass``
     - out
     - 1
     - south
     - 1 pass, 0 drop
   * - ``vrd_frame``
     - out
     - 8
     - south
     - frame number, from 0 after reset in arrival order, wrapping
   * - ``cfg_sel``
     - in
     - 1
     - south
     - one-cycle request pulse to this slice
   * - ``cfg_write``
     - in
     - 1
     - south
     - 1 write, 0 read
   * - ``cfg_addr``
     - in
     - 10
     - south
     - word address within the slice
   * - ``cfg_wdata``
     - in
     - 32
     - south
     - write data
   * - ``cfg_ready``
     - out
     - 1
     - south
     - one-cycle pulse, access done, from a flip-flop
   * - ``cfg_rdata``
     - out
     - 32
     - south
     - read data with ``cfg_ready``, zero in every other cycle
   * - ``prs_level``
     - in
     - 2
     - south
     - pressure level from the top's meter


Stream behaviour
================

MAC inputs
----------

A slice accepts frames of any length from one beat. ``mac_tready`` comes from
a flip-flop and may fall in mid-frame. It is low while the lookup queue has no
credit for another header, while the egress has no room (``fwd_room`` low at
the slice, store space at the top), and through a core reset and the clear
that follows it. The first beat that a slice accepts after a core reset starts
a new frame.

Every frame gets exactly one verdict, in arrival order, and is counted in
exactly one stats row. A saturated stream of minimum frames is accepted at one
frame every three cycles.

Emulator bridge output
----------------------

``emu_`` carries exactly the frames that their slice passed, that have no
``tuser`` at ``tlast`` and that are at most 2,048 bytes long. Runts never
appear.

- Each port's frames appear in their arrival order, byte for byte. Bytes
  outside ``tkeep`` on the last beat are free.
- ``emu_tkeep`` is all ones on every beat but the last, which carries the
  frame's last ``tkeep``.
- ``emu_tdest`` is the port number, constant through the frame.
- A frame is sent whole, with no beat of another port between its first and
  last beat. Idle cycles may fall between its beats.
- A port with a frame ready to send waits for at most one frame of each other
  port. A frame is ready to send once its verdict has reached the egress, its
  last beat is stored and its port's earlier frames have left. Without
  contention that is at most ten edges after the edge that accepts its last
  beat.
- Once ``emu_tvalid`` is high it stays high, with the beat unchanged, until
  ``emu_tready`` takes it.
- Without contention, and with ``emu_tready`` high, the first beat of a passed
  frame is valid on ``emu_`` at most ten edges after the edge that accepts the
  frame's last beat on ``mac*_``, and for a minimum frame exactly ten edges
  after the edge that accepts its header-completing beat.

A frame that the slice passed is never discarded for lack of space. When the
store is short of space, the port's ``mac*_tready`` falls instead.

Slice south ports
-----------------

- A beat accepted at edge ``t`` is on ``fwd_`` in the cycle after edge
  ``t`` + 2, with ``fwd_tvalid`` high for that one cycle. Every accepted beat
  appears once, in order, with its own ``tkeep``, ``tlast`` and ``tuser``.
  Bytes outside ``tkeep`` on a last beat are free on ``fwd_`` too.
- ``fwd_room`` may change in any cycle. When it falls, ``mac_tready`` is low
  from the second edge after it at the latest and stays low while
  ``fwd_room`` is low.
- ``vrd_valid`` pulses once per frame, in arrival order, at most once every
  three cycles, eight edges after the frame's header-completing beat when no
  other frame holds it back. ``vrd_frame`` is the frame's number and ``vrd_pass``
  its verdict. A runt always has ``vrd_pass`` = 0.
- ``prs_level`` may change in any cycle. The slice registers it before use.

Slice register port
-------------------

The top raises ``cfg_sel`` for one cycle with ``cfg_write``, ``cfg_addr`` and
``cfg_wdata``, and holds those three stable until ``cfg_ready``. The slice
pulses ``cfg_ready`` for one cycle within 16 cycles of ``cfg_sel``. For a read,
``cfg_rdata`` carries the data in that cycle. ``cfg_rdata`` is zero in every
other cycle, including the ``cfg_ready`` cycle of a write, so the top can OR
the four slices' read data. At most one access is outstanding in the whole
design, and a ``cfg_sel`` while one is outstanding is not allowed.

A write takes effect at the edge that raises ``cfg_ready``. The slice ignores
``cfg_sel`` during its own reset. While it is clearing it answers every access,
with ``INFO.ready`` and every STATS word reading 0.


AHB-Lite port
=============

The slave samples a transfer in its address phase when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high (NONSEQ or SEQ).

- A transfer with ``ahb_hsize`` = 2 (32 bits) is performed. Every performed
  transfer crosses to the ``clk`` domain and holds ``ahb_hreadyout`` low
  meanwhile, for at most 24 ``hclk`` cycles including the return to idle of
  the transfer before it.
- A transfer of any other size ends at once with the two-cycle ERROR
  response, without crossing.
- IDLE and BUSY get a zero-wait OKAY.
- ``ahb_haddr[1:0]``, ``ahb_hburst`` and ``ahb_hprot`` are ignored, and a
  burst is performed as single transfers.
- ERROR is the two-cycle response, ``ahb_hreadyout`` low with ``ahb_hresp``
  high, then both high.
- ``ahb_hrdata`` carries the data in the last cycle of an OKAY read and is
  zero in every other cycle.
- Every performed transfer ends with ERROR while the core is in reset or
  clearing (see Resets at the ports), whatever its address.

.. list-table:: Address map
   :header-rows: 1
   :widths: 20 80

   * - ``haddr[15:12]``
     - Target
   * - 0
     - top registers, byte address ``haddr[11:0]``
   * - 1 to 4
     - slice 0 to 3, ``cfg_addr`` = ``haddr[11:2]``
   * - 5 to 15
     - unmapped, reads 0, writes ignored, OKAY

In every region, writes to read-only registers are ignored, write-only and
unlisted addresses read 0, and undefined bits read 0 and ignore writes, all
with OKAY.


Top registers
=============

All top registers are in the ``clk`` domain and are reset by ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 16 16 12 12 44

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ID
     - RO
     - 0x4654_0100
     - [31:0] identifier
   * - 0x004
     - STATUS
     - RO
     - 0
     - [0] core ready, [4+p] verdict error seen on port p (sticky until core
       reset)
   * - 0x008
     - COMMIT
     - WO
     -
     - any write copies the meter shadows to the active copies
   * - 0x00C
     - PRESSURE
     - RO
     - 0
     - [1:0] level sent to the slices
   * - 0x010
     - PRS_FORCE
     - RW
     - 0
     - [2] force enable, [1:0] forced level
   * - 0x014
     - PRS_UP1
     - RW shadow
     - 128
     - [9:0] occupancy in beats (all four stores) to rise to level 1
   * - 0x018
     - PRS_UP2
     - RW shadow
     - 256
     - [9:0] occupancy to rise to level 2
   * - 0x01C
     - PRS_UP3
     - RW shadow
     - 384
     - [9:0] occupancy to rise to level 3
   * - 0x020
     - PRS_HYST
     - RW shadow
     - 32
     - [9:0] hysteresis in beats
   * - 0x024
     - RATE_MIN
     - RW shadow
     - 0
     - [10:0] beats per 1,024-cycle window below which the bridge is slow
   * - 0x028
     - ACCEPT_COUNT
     - RO
     - 0
     - [10:0] beats taken by the bridge in the last window
   * - 0x040 + 0x20 p + 4 i
     - PORT_COUNT(p, i)
     - RO
     - 0
     - [31:0] wrapping count for port p (0 to 3): i = 0 frames sent on
       ``emu_``, 1 dropped by verdict, 2 bad (``tuser``), 3 oversize, 4
       verdict errors

An access is performed only when the core is ready, so STATUS[0] reads 1 in
every read that ends with OKAY. Each frame that leaves an egress buffer is
counted in exactly one PORT_COUNT of its port, the first that applies in the
order verdict error, dropped by verdict, bad, oversize, sent. A frame is
counted as sent when its last beat leaves the store for the merge, which can be
before that beat shows on ``emu_`` while the bridge stalls.


Slice registers
===============

The word address is ``cfg_addr``. From AHB, slice ``s`` is at byte address
0x1000 x (s + 1) + 4 x word. All slice registers are reset by ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 16 20 12 12 40

   * - Word
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - INFO
     - RO
     -
     - [5:0] ``NUM_CLASSES``, [8] ready (clear done)
   * - 0x001
     - CTRL
     - RW
     - 0x100
     - [4:0] default class, [8] sweeper enable
   * - 0x002
     - TIME_PRESCALE
     - RW
     - 999
     - [15:0] cycles per tick, minus one (999 gives a tick per microsecond)
   * - 0x003
     - FLOW_TIMEOUT
     - RW
     - 1000
     - [14:0] ticks
   * - 0x004
     - CLOSE_TIMEOUT
     - RW
     - 10
     - [14:0] ticks, for closing entries
   * - 0x005
     - REFILL_PRESCALE
     - RW
     - 99
     - [15:0] cycles per refill tick, minus one
   * - 0x006
     - COMMIT
     - WO
     -
     - any write copies the class shadows to the active copies and sets every
       token level to its new depth
   * - 0x007
     - NOW
     - RO
     - 0
     - [15:0] current time in ticks
   * - 0x040 + 4 c
     - CLASS_RULE0(c)
     - RW shadow
     - 0
     - rule enables, protocol and DSCP (below)
   * - 0x041 + 4 c
     - CLASS_RULE1(c)
     - RW shadow
     - 0
     - [15:0] ``port_lo``, [31:16] ``port_hi``
   * - 0x042 + 4 c
     - CLASS_PKT(c)
     - RW shadow
     - 0
     - packet bucket: [15:0] depth, [23:16] rate
   * - 0x043 + 4 c
     - CLASS_SES(c)
     - RW shadow
     - 0
     - session bucket: [15:0] depth, [23:16] rate
   * - 0x100 + c
     - CLASS_LEVEL(c)
     - RO
     - 0
     - [15:0] packet level, [31:16] session level
   * - 0x200 + 8 r + w
     - STATS(r, w)
     - RO
     - 0
     - row r (0 to 63), word w (below)

Class words of a class ``c`` at or above ``NUM_CLASSES`` read 0 and ignore
writes. Shadow words read back the shadow, not the active copy.

.. list-table:: CLASS_RULE0 fields
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [0]
     - rule enable
   * - [1]
     - protocol check enable
   * - [2]
     - port range check enable
   * - [3]
     - DSCP check enable
   * - [15:8]
     - protocol
   * - [21:16]
     - DSCP value
   * - [29:24]
     - DSCP mask

.. list-table:: STATS words of a row
   :header-rows: 1
   :widths: 20 80

   * - Word
     - Contents
   * - 0, 1
     - pass packets, bits [31:0] and [63:32]
   * - 2, 3
     - pass bytes, bits [31:0] and [63:32]
   * - 4, 5
     - drop packets, bits [31:0] and [63:32]
   * - 6, 7
     - drop bytes, bits [31:0] and [63:32]

The row map is given in the Condor-FTU Specification, section Statistics.


PTP messages (late change)
==========================

The late change makes precision time protocol messages control traffic. It is
carried as an ECO on the slice, and the frozen slice does not have it. Which
frames are PTP is given in the Condor-FTU Specification, section PTP messages.
In the ECO'd slice, a PTP frame that is not a runt is seen as follows:

- ``vrd_pass`` is 1 at every ``prs_level``, and the frame takes no packet
  token, so CLASS_LEVEL does not change for it.
- At the top the frame appears whole on ``emu_``, unless it is bad or longer
  than 2,048 bytes, like every passed frame.
- It is counted in STATS row 48, in the pass counters (words 0 to 3). A bad
  PTP frame is counted in row 44 instead.

.. list-table:: PTP frames in the two slices
   :header-rows: 1
   :widths: 40 30 30

   * - Frame
     - Frozen slice
     - ECO'd slice
   * - EtherType 0x88F7 after 0 to 2 VLAN tags
     - ordinary traffic, or link-local (row 41) when sent to
       01:80:C2:00:00:0E
     - PTP, row 48
   * - UDP over IPv4 or IPv6 with source or destination port 319 or 320
     - ordinary traffic
     - PTP, row 48
   * - UDP port 318 or 321, TCP port 319 or 320 without SYN, FIN or RST,
       EtherType 0x88F6
     - ordinary traffic
     - ordinary traffic
   * - EtherType 0x88F7 behind a third VLAN tag, UDP port 319 or 320 behind an
       IPv6 extension header or in an IPv4 fragment
     - ordinary traffic
     - ordinary traffic

Row 48 reads 0 in the frozen slice. INFO is the same in both slices, so to
find out which one you have, send a PTP frame and read row 48.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A stats update and a register read on the stats SRAM
     - The update has the SRAM edges it needs and is never delayed. The read
       takes the next free edge and returns the row with every update whose
       write came before that edge. Whether a frame racing the read is
       included is free. Each update is written within 64 cycles of the later
       of its frame's verdict and ``tlast``, even while frames flow.
   * - Reads of STATS words of one row
     - Word 0 reads the row afresh and latches it. Words 1 to 7 return the
       latch, even if updates have changed the row since, and whichever row's
       word 0 filled it. Read word 0 of a row before its other words, and
       finish one row before you start the next.
   * - A single-word setting written while frames flow
     - The write takes effect at one edge (in a slice, the edge that raises
       ``cfg_ready``). A frame whose header-completing beat is accepted after
       that edge uses the new value. A frame whose verdict came before the
       write started uses the old one. Any frame between uses either, and its
       verdict and stats row follow the value that it used.
   * - Class shadows and a slice COMMIT while frames flow
     - Shadow writes change nothing that frames use. COMMIT changes every
       class rule, bucket setting and token level of the slice together at one
       edge, with the same before and after rule as a single-word setting. A
       frame in flight across that edge may match its class under the old
       rules and take its tokens under the new levels, so its verdict is free.
       To check exact token counts, keep the port quiet across a COMMIT.
   * - Meter shadows and the top COMMIT
     - COMMIT copies all five meter settings at one edge. The level follows
       the new thresholds from the next cycle, moving one step per cycle.
   * - A lookup and the sweeper on the flow table
     - Lookups have every SRAM edge that they need and are never delayed. The
       sweeper drops its write when a lookup wrote the bucket between the
       sweeper's read and write, and a lookup between them clears the expired
       ways itself. The outcome equals the sweep followed by the lookup, and
       no entry is lost or revived.
   * - Two frames in one bucket three cycles apart
     - The second reads at the first's E8 edge and sees its write, including
       a new entry and its selected bit. No bypass is involved.
   * - A token take and a refill in one cycle
     - The level becomes ``min(depth, level + refill) - take``.
   * - Two AHB transfers back to back
     - They are performed strictly in order. The second's address phase is
       sampled when the first ends, and its request is raised only after the
       first's exchange has returned to idle. A read after a write to the same
       register returns the written value (for a shadow, the shadow).
   * - An AHB access while the core is in reset or clearing
     - It ends with ERROR and changes nothing. Register reads during the
       clear are not possible, so STATUS[0] reads 1 whenever it is read.
   * - An AHB access in flight when ``rst_n`` falls
     - It ends with OKAY if the core completed it before its reset, and the
       reset then restores the register, or with ERROR otherwise.
   * - An AHB access in flight when ``hresetn`` falls
     - The master is reset and sees no response. A write either takes effect
       whole or not at all. The core finishes what it saw and returns to idle.
   * - A ``cfg_`` access to a slice in reset or clearing
     - During reset it is ignored. During the clear it is answered, with
       STATS and ``INFO.ready`` reading 0. The top never sends either, since
       it answers ERROR meanwhile.
   * - Egress store space and ``mac*_tready``
     - The egress lowers its room signal while it has fewer than 16 free beats
       or 8 free descriptors, and the slice lowers ``mac*_tready`` within two
       edges. Every frame already accepted is stored. A frame waits in the
       store until the merge takes it, and no frame is discarded for lack of
       space.
   * - A verdict whose frame number does not match
     - The verdict is applied to the oldest frame without a verdict as a drop.
       PORT_COUNT(p, 4) counts it and STATUS[4+p] is set. The buffer does not
       realign, so the frames after it keep failing until the next core
       reset. A verdict with no frame waiting for one is counted the same way
       and otherwise ignored.
   * - Several ports with frames ready for the merge
     - Round robin from the port after the last one sent, whole frames only.
       Which port goes first among ports that become ready in the same few
       cycles is free, within the bound of one frame per other port.
   * - A pressure change with frames in flight
     - A slice registers ``prs_level``, so a frame uses the level that the top
       drove two edges before its E8 edge, and a refill the level driven three
       edges before the edge at which it raises the levels. A PRS_FORCE write
       changes the driven level one edge after it takes effect.
   * - Reads of counters that change (PORT_COUNT, ACCEPT_COUNT, CLASS_LEVEL,
       NOW)
     - The value is taken at one edge while the transfer is under way. Its
       order against frames in flight is free.


Resets at the ports
===================

Each reset is asserted at the second or third edge of its clock after its pin
falls, and ends at the second or third edge after its pin rises. No port
accepts a transfer while the logic behind it is in reset. The minimum reset
lengths are given in the Condor-FTU Specification, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - During the reset
     - After the reset
   * - ``mac*_tready`` (``rst_n``)
     - Low from the third edge after the pin falls at the latest. Beats
       accepted before that are lost with the frame in flight.
     - Low through the 256-cycle clear. It rises between the 256th and the
       264th edge after the pin rises, if the queue and the store allow. The
       first beat then accepted starts a new frame.
   * - ``emu_`` (``rst_n``)
     - ``emu_tvalid`` is low from the third edge after the pin falls at the
       latest. A frame being sent ends without ``tlast``.
     - Low until a frame has passed.
   * - ``fwd_``, ``vrd_`` of a slice (``rst_n``)
     - ``fwd_tvalid`` and ``vrd_valid`` are low from the third edge after the
       pin falls at the latest. Frames in flight get no verdict.
     - The first frame after the reset is number 0.
   * - ``cfg_`` of a slice (``rst_n``)
     - ``cfg_sel`` is ignored.
     - Answered from the third edge after the pin rises, with STATS and
       ``INFO.ready`` reading 0 until the clear is done.
   * - ``ahb_`` (``rst_n``)
     - A transfer whose address phase is sampled at least 4 ``clk`` cycles
       after the pin falls ends with ERROR.
     - A transfer sampled up to 240 ``clk`` cycles after the pin rises ends
       with ERROR. One sampled 272 or more cycles after it is performed. For
       one between, either outcome is allowed.
   * - ``ahb_`` (``hresetn``)
     - From the third ``hclk`` edge after the pin falls at the latest,
       ``ahb_hreadyout`` is low, ``ahb_hresp`` is OKAY and ``ahb_hrdata`` is
       0, so no address phase is taken and no transfer is performed.
     - ``ahb_hreadyout`` rises at the third ``hclk`` edge after the pin rises,
       or the fourth if its synchronizer resolves late. An address phase that
       the master drives as the pin rises waits until then and is performed.
       The data path has run on throughout with its last settings.

In ``shift``, ``test_mode`` holds every synchronized reset inactive.
