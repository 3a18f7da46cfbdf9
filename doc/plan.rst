=========================
Condor-FTU Specification
=========================

Condor-FTU decides which packets of four 200GbE ports reach a hardware
emulator that can take only part of the line rate. Each port has its own flow
slice, a hardened partition that parses the frame header, looks the flow up in
a table of 2,048 entries and gives the frame a pass or drop verdict. The top
level stores every frame until both its verdict and its last beat have arrived,
discards what the verdict rejects, merges the four streams onto one and hands
them to the emulator bridge. A consumption meter at the top watches the egress
stores and the bridge and tells the slices how hard to thin.

The design runs on one core clock at 1.0 GHz. Only the AHB-Lite register port
runs on the 400 MHz fabric clock. The block is built in ASAP7.

The ports and registers, with the outcome wherever requests meet, are
specified in the Condor-FTU Interface. The reference model and the testbenches
follow the rules given here.


Targets
=======

These are the specification's limits. The sign-off configurations hold the
same figures.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Target
   * - Core clock
     - ``clk`` at 1.0 ns, slow corner SS, 0.63 V, 100 C, uncertainty 30 ps
       setup and 10 ps hold, 5% OCV
   * - Fabric clock
     - ``hclk`` at 2.5 ns, asynchronous to ``clk``
   * - Modes
     - ``func``, and ``shift`` with every clock at 10 ns
   * - Lookup rate
     - at least 333 lookups per microsecond in each slice
   * - Latency
     - at most 11 ``clk`` edges from header to first output beat without
       contention, top registers included (the design takes 10)
   * - Port budgets
     - MAC inputs 0.4 ns, emulator bridge 0.5 ns, AHB-Lite 1.1 ns on
       ``hclk``, scan 2.0 ns in ``shift``
   * - Starting utilization
     - 54% in a slice, 52% at the top
   * - Channels between slices
     - plain, at most 12 um, no cells
   * - Routing layers
     - slice M1 to M6, top M1 to M7, M8 and M9 for power only
   * - Threshold voltage
     - SLVT on at most 28% of the cells at each level
   * - Static IR drop
     - 3% per rail in all, 1% in a slice and 2% at the top
   * - PLL keep-out
     - 45 x 35 um at the south-east corner, no cells and no signal routing
   * - Planned size
     - slice 24,000 cells and five SRAMs, top 18,000 cells and sixteen SRAMs


Levels, clocks and modes
========================

These names are fixed, because the sign-off limits use them.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Item
     - Name
     - Notes
   * - Top level
     - ``condor_ftu``
     - 18,000 cells planned, sixteen SRAMs
   * - Partition
     - ``flow_slice``
     - 24,000 cells planned, five SRAMs, placed four times as ``u_slice0`` to
       ``u_slice3``
   * - Core clock
     - ``clk``
     - 1.0 ns, enters beside the PLL keep-out
   * - Fabric clock
     - ``hclk``
     - 2.5 ns, asynchronous to ``clk``, top only
   * - Modes
     - ``func``, ``shift``
     - ``shift`` runs every clock at 10 ns with ``scan_en`` and
       ``test_mode`` held at 1
   * - Resets
     - ``rst_n``, ``hresetn``
     - active low, asynchronous at the pins
   * - Sizing parameter
     - ``NUM_CLASSES``
     - policy classes per slice, 16 planned, 8 to 32 accepted

``NUM_CLASSES`` is a parameter of both ``condor_ftu`` and ``flow_slice``. The
top instantiates the slices without overriding it, so the default in the RTL is
what is built.


Resets
======

Synchronization
---------------

Each raw reset enters its domain through ``ftu_reset_sync``, two flip-flops
that drive an active-high synchronous reset. ``rst_n`` has five of them, one in
each slice and one at the top, and ``hresetn`` has one at the top. Every logic
flip-flop uses this synchronous reset, because no ASAP7 scan flop has an
asynchronous one. The synchronized reset also opens every clock gate, so that
gated registers reset too. In ``shift``, ``test_mode`` holds every synchronized
reset inactive.

The synchronizer stages, the ``ftu_sync`` stages and the fields held for the
AHB crossing have no reset. They follow their inputs whenever their clock runs.

The synchronized reset rises at the second or third edge after its pin falls,
and falls at the second or third edge after its pin rises. A reset therefore
ends, for everything that its ports see, by the third edge of its clock after
the pin rises. No port accepts a transfer while the logic behind it is in
reset. What each port does during and after each reset is given in the
Condor-FTU Interface, section Resets at the ports.

Core reset alone
----------------

A core reset returns every register of the ``clk`` domain to its reset value.
That covers the slice pipelines, flow tables, token levels, statistics and
settings, and at the top the egress stores, counters, meter and every top
register, since all registers of the block are in the ``clk`` domain.

``rst_n`` also resets the stream logic of the MACs and of the emulator bridge,
so a frame in flight when it asserts is lost at both ends. The first beat that
a slice accepts after the reset starts a new frame, which is parsed, judged and
counted like any other.

When its synchronized reset ends, each slice clears its four flow-table SRAMs
(256 addresses) and its stats SRAM (64 rows) in 256 cycles. ``mac_tready``
stays low through the reset and the clear. The top counts the core as clearing
for 256 cycles after its own synchronized reset ends, as each slice does. A
slice access reaches ``cfg_sel`` two edges after the core admits it, which
covers the edge of spread between the synchronizers.

The ``hclk`` side keeps running. The core side of the crossing has no reset,
and it answers every request that it sees during the reset or the clear with
an error flag, so those accesses end with ERROR. An access that the core
completed before the reset keeps its OKAY response, and the reset then returns
the register to its reset value. After a core reset you must write the
settings again and commit them.

AHB reset alone
---------------

An AHB reset resets the AHB-Lite slave, the request flip-flop and the response
registers of the ``hclk`` side. The data path runs on with its last settings,
and no register of the ``clk`` domain changes.

A register write that the reset interrupts takes effect whole or not at all.
The held address, data and direction have no reset, and the core copies them
once, at the edge at which its synchronized request rises, so the core either
saw the request and writes the whole word or never saw it. After the reset the
``hclk`` side waits two edges, so that its acknowledge synchronizer shows the
true level, and raises no new request until it has seen the acknowledge low.
An acknowledge that the core raises late for the request before the reset is
therefore never taken as the answer to the next one.

Minimum reset lengths
---------------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 24 36

   * - Reset
     - Minimum low time
     - Clocks that must run
     - What it must cover
   * - ``rst_n``
     - 40 ns (40 ``clk`` cycles, 16 ``hclk`` cycles)
     - ``clk`` and ``hclk``
     - five synchronizers, one edge of synchronous reset, the MAC and bridge
       stream logic, and one whole request-and-acknowledge exchange with ERROR
   * - ``hresetn``
     - 40 ns (16 ``hclk`` cycles)
     - ``hclk`` and ``clk``
     - the core's answer to a request raised just before the reset

A reset must be sampled by every synchronizer of its domain and then hold its
synchronous reset for at least one edge, which takes four edges of its own
clock. The longer part is the crossing.

For ``hresetn`` the worst case is a request raised just before the request
flip-flop resets, which can be up to three ``hclk`` edges (7.5 ns) after the
pin falls. The core takes up to three ``clk`` edges to see it and then
completes it within the access times of section AHB registers and the
crossing, at most 19 edges for a STATS read. The acknowledge then takes up to
three ``hclk`` edges (7.5 ns) to be seen. The acknowledge is thus visible at
most 37 ns after the pin falls. The ``hclk`` side trusts its synchronizer from
four edges (10 ns) after the pin rises, so the pin must stay low for at least
27 ns. 16 ``hclk`` cycles (40 ns) covers this with margin.

For ``rst_n`` a request raised just before the reset must end with ERROR and
return to idle inside the reset, so that an exchange under way when the reset
starts is over before it ends. The core sees the request within three ``clk``
edges and answers at the next, the ``hclk`` side sees the acknowledge within
three ``hclk`` edges and lowers its request at the next, and the same again
brings both sides back to idle. That is 8 ``clk`` and 7 ``hclk`` cycles,
25.5 ns, after the three edges that the synchronizers take to assert. The same 40 ns covers it, so one figure serves
both resets. The MACs and the bridge must complete their own stream reset
within it.

At power-up both resets are held low, with both clocks running, for at least
40 ns. The order in which they are released is free.


Slice pipeline
==============

Header snapshot
---------------

The header is the first 512 bits of the frame (beats 0 and 1). A third beat
(bytes 64 to 95) is also taken when the frame is IPv4 or IPv6 after up to two
VLAN tags (TPID 0x8100 or 0x88A8), carries TCP (6) or UDP (17), and its L4
offset plus 14 exceeds 64. The L3 offset is 14 plus 4 per tag, and the L4
offset is the L3 offset plus 4 x IHL for IPv4 or plus 40 for IPv6. Beat 0
holds every field that this decision needs. The beat that completes the header
is beat 1, or beat 2 when the third beat is needed, or the frame's last beat if
that comes first. Bytes that the frame does not have read as zero.

A runt is a frame whose first beat carries ``tlast``, so it is shorter than
two beats. It gets a drop verdict without a table access.

Stages
------

Edge E0 is the clock edge at which the slice's input register takes the beat
that completes the header.

.. list-table::
   :header-rows: 1
   :widths: 10 26 64

   * - Edge
     - Unit
     - Work
   * - E0
     - ``hdr_capture``
     - input register, header complete, beat forwarded
   * - E1
     - ``hdr_parser``
     - VLAN tags, EtherType, L3 offset
   * - E2
     - ``hdr_parser``
     - IPv4 or IPv6 tuple in canonical order, protocol, TCP flags, DSCP,
       fragment
   * - E3
     - ``flow_classifier``, ``flow_hash``
     - control kind, class match, first hash stage
   * - E4
     - ``flow_hash``
     - bucket index (8 bits) and signature (32 bits) into the lookup queue
   * - E5
     - ``flow_table``
     - bucket address into the four SRAMs (read), session level of the class
       read
   * - E6
     - ``flow_table``
     - eight signature compares, eight ages, expiry, pairwise age order
   * - E7
     - ``flow_table``
     - hit, free or oldest expired way, selection and session token, write-back
   * - E8
     - ``verdict_unit``
     - verdict registered on ``vrd_``, packet token taken
   * - E9
     - top ``egress_buffer``
     - verdict taken, head beat of the stored frame released
   * - E10
     - top ``stream_merge``
     - first beat valid on ``emu_``

The figure ``verdict_latency_cycles`` is counted at the pins, from the edge
that accepts the beat completing the header on ``mac*_`` to the edge after
which the frame's first beat is valid on ``emu_``. For a minimum frame without
contention that is ten edges, one inside the specification's eleven. The slice
bench reports the slice's share under the same name, eight edges from E0 to
``vrd_valid``. A frame is sent only once its last beat is stored, so without
contention the first beat of any passed frame is valid on ``emu_`` at most ten
edges after the edge that accepts its last beat.

Lookup slots and credits
------------------------

Every frame takes exactly one lookup slot, runts and non-IP frames included.
Only IPv4 and IPv6 frames that are not runts access the table in their slot.
Because runts take slots too, the slot spacing also limits the rate of verdicts
and statistics updates.

A slot starts with its E5 edge, at least three cycles after the E5 edge of the
slot before. The lookup queue holds four entries and falls through when it is
empty, so a header that meets no contention never waits. A saturated stream of
minimum frames gives exactly one slot every three cycles, 333.3 lookups per
microsecond against 297.6 million minimum frames per second at 200 Gb/s. The
figure ``lookup_mpps`` counts the slots started per microsecond over the
saturated window only, in each slice, and the top bench reports the least of
the four. The merge carries one beat per cycle for all four ports, so a
four-port workload measures the slices only while the frames that it passes fit
in that, and the top's workload is set up so.

``mac_tready`` comes from a flip-flop. It is low while the free queue entries
do not exceed the headers already between E0 and E3, so that no header is ever
lost, and while the egress reports no room (see Egress buffer). Every beat that
the slice accepts leaves on ``fwd_`` two registers after its input register,
so the 256-bit streams never need the channels between slices.

Every frame gets exactly one verdict, in arrival order. The verdict carries the
frame's number (8 bits, counting from 0 after reset and wrapping), which the
top checks.

Cycle budget of the table loop
------------------------------

The read-modify-write loop is E5 to E7 and cannot be pipelined further, because
the packet three cycles behind in the same bucket must see the update. The
SRAMs are single-port. A slot reads at E5 and writes at E7, and the next slot
reads at E8 at the earliest, so that read sees the write and no bypass is
needed.

.. list-table::
   :header-rows: 1
   :widths: 14 52 34

   * - Cycle
     - Work
     - Estimate at the slow corner
   * - E5 to E6
     - SRAM access, eight 32-bit signature compares, eight 16-bit age
       subtractions and timeout compares, 28 pairwise age comparisons
     - 240 ps access (218 ps typical plus the 10% derate on a typical-only
       model), about 650 ps of logic left after uncertainty, setup and OCV
   * - E6 to E7
     - hit, free and oldest-expired choice from the registered order, session
       token check, entry build, 512-bit write-data mux, SRAM setup
     - 50 ps setup, about 100 ps of hold buffers on the SRAM inputs, about
       700 ps of logic left

Both cycles hold about 20 gate levels. The figures rest on the typical-only
SRAM model and are estimates until placed timing replaces them.


Parsing and classification
==========================

Fields
------

Fields are in network byte order (EtherType is bytes 12 and 13 when untagged).

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Field
     - Rule
   * - VLAN count
     - 0 to 2 tags of TPID 0x8100 or 0x88A8
   * - EtherType
     - the two bytes after the tags
   * - L3 kind
     - IPv4 (0x0800), IPv6 (0x86DD), otherwise other
   * - Protocol
     - IPv4 protocol or IPv6 next header
   * - Addresses
     - source and destination, IPv4 zero-extended to 128 bits in the low 32
   * - Ports
     - TCP or UDP source and destination port, otherwise 0
   * - TCP flags
     - TCP only, otherwise 0
   * - DSCP
     - IPv4 TOS bits 7 to 2, IPv6 traffic class bits 7 to 2
   * - Fragment
     - IPv4 with MF set or a fragment offset other than 0

The IPv4 version field is not checked. An IPv4 header with IHL below 5 stays
IPv4, but its ports and TCP flags read as 0. IPv6 extension headers are not
followed, so an IPv6 frame whose next header is not TCP, UDP or ICMPv6 has
ports 0.

Every IPv4 fragment, the first included, has its ports read as zero, so all
fragments of a datagram hash, classify and share one table entry together. A
fragment with a non-zero offset carries no TCP header, so its TCP flags read as
zero too. The first fragment (offset 0 with MF set) keeps its TCP flags, so a
SYN, FIN or RST in it is control traffic. IPv6 fragments carry next header 44
and have ports 0 by the rule above.

Control traffic
---------------

Control frames pass whole and are counted in their own rows. The first rule
that matches sets the kind.

.. list-table::
   :header-rows: 1
   :widths: 8 28 44 20

   * - Code
     - Kind
     - Rule
     - Stats row
   * - 1
     - ARP
     - EtherType 0x0806
     - 32
   * - 2
     - pause and MAC control
     - EtherType 0x8808
     - 38
   * - 3
     - slow protocols
     - EtherType 0x8809
     - 39
   * - 4
     - LLDP
     - EtherType 0x88CC
     - 40
   * - 5
     - link-local
     - destination MAC 01:80:C2:00:00:00 to 01:80:C2:00:00:0F
     - 41
   * - 6
     - ICMP
     - IPv4, protocol 1
     - 33
   * - 7
     - ICMPv6
     - IPv6, next header 58
     - 34
   * - 8
     - TCP RST
     - TCP with RST
     - 37
   * - 9
     - TCP FIN
     - TCP with FIN
     - 36
   * - 10
     - TCP SYN
     - TCP with SYN
     - 35
   * - 11
     - PTP, in the ECO'd slice only
     - as under PTP messages, checked before every other rule
     - 48

Code 0 means no control kind. The EtherType and UDP-port compares stand in one
small block, ``ctrl_match``, inside ``flow_classifier``, so that the late
change (code 11, PTP) stays local.

PTP messages (late change)
--------------------------

The late change makes precision time protocol messages control traffic. It
exists only in the ECO'd slice (see Sign-off and the late change), and the
frozen RTL does not have it. In the frozen slice a PTP frame is ordinary
traffic, unless another rule above gives it a kind (link-local for a frame to
01:80:C2:00:00:0E).

In the ECO'd slice a frame is PTP when either of these holds:

- its EtherType, after zero, one or two VLAN tags, is 0x88F7,
- it is IPv4 or IPv6 with protocol 17 (UDP), and its source or its destination
  port is 319 (event messages) or 320 (general messages).

The PTP rule is checked first. It can overlap only the link-local rule,
because gPTP and peer delay messages go to 01:80:C2:00:00:0E, and such a frame
is PTP. The rule reads the fields as the parser gives them (see Fields), so
the parser's limits hold for it too:

- Behind a third VLAN tag the EtherType reads as that tag's TPID, so the frame
  is not PTP.
- IPv6 extension headers are not followed. An IPv6 frame matches by its ports
  only when its next header is 17 itself, and UDP behind a hop-by-hop, routing
  or fragment header is ordinary traffic.
- Every IPv4 fragment, the first included, has ports 0 and is never PTP.

UDP ports 318 and 321, EtherType 0x88F6 and TCP to or from port 319 or 320
stay ordinary traffic (a TCP segment with SYN, FIN or RST keeps its TCP kind).

A PTP frame gets code 11. By rule 2 of the verdict it passes at every pressure
level and takes no packet token, and it reaches the bridge whole like every
passed frame. It is counted in row 48, in the column of its verdict. A PTP
frame over IP still looks up its flow like any IP frame, so it can insert an
entry and take a session token, but its verdict and its row do not depend on
the lookup. A one-beat PTP frame is a runt (row 43), and a bad one is counted
in row 44, as for every control kind.

Class match
-----------

Class ``c`` (0 to ``NUM_CLASSES`` - 1) matches an IPv4 or IPv6 frame when its
rule is enabled and every check that it enables holds:

- the protocol equals the class's protocol (protocol check),
- the source or the destination port lies in [``port_lo``, ``port_hi``] (port
  check),
- ``(dscp & dscp_mask) == (dscp_value & dscp_mask)`` (DSCP check).

The lowest matching class wins. A frame that matches none, and every non-IP
frame, takes ``CTRL.default_class``, or class 0 if that is not below
``NUM_CLASSES``. The class rules used are the active copies (see Settings and
COMMIT).


Hash and canonical order
========================

The tuple is put in canonical order so that both directions of a session on
one port share one entry. Pair A is (source address, source port) and pair B
is (destination address, destination port). If the 144-bit value
``{src_addr, src_port}`` is greater than ``{dst_addr, dst_port}`` (unsigned),
the pairs are swapped. The smaller pair is ``lo`` and the larger ``hi``. A
session whose two directions enter different ports is judged by two slices.

.. code-block:: text

   key[319:0] = {24'd0, proto[7:0], hi_port[15:0], lo_port[15:0],
                 hi_addr[127:0], lo_addr[127:0]}

   E3:  f[63:0]  = XOR for k = 0..4 of rotl64(key[64k+63:64k], 13*k)
   E4:  s[31:0]  = f[31:0] ^ rotl32(f[63:32], 7)
        signature = s
        bucket[7:0] = s[7:0] ^ s[15:8] ^ s[23:16] ^ s[31:24]

Frames that do not access the table still carry a hash, which is not used.


Flow table
==========

Organization
------------

The table has 256 buckets of eight 64-bit entries (ways 0 to 7), 2,048 entries
in all. A bucket is one address in each of the four ``ftu_sram_256x128``, with
way ``w`` in SRAM ``w/2`` at bits ``64*(w%2)`` and up.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Bits
     - Field
     - Meaning
   * - [31:0]
     - signature
     - flow signature from the hash
   * - [47:32]
     - last_seen
     - time of the last hit or the insert, in ticks
   * - [52:48]
     - class
     - class at insert
   * - [53]
     - valid
     - entry in use
   * - [54]
     - selected
     - session kept whole
   * - [55]
     - closing
     - TCP FIN or RST seen, close timeout applies
   * - [63:56]
     - spare
     - written as zero

Time base and wrap bound
------------------------

``now`` is a 16-bit count of ticks, one tick every ``TIME_PRESCALE`` + 1
cycles. The prescaler restarts at 0 when it ticks, and ``now`` rises one edge
after the prescaler restarts. A write that makes ``TIME_PRESCALE`` smaller than
the prescaler's count restarts it at the next edge. The age of an entry is
``(now - last_seen) mod 65536``. A valid entry is expired when its age exceeds
its timeout, ``CLOSE_TIMEOUT`` if closing and ``FLOW_TIMEOUT`` otherwise.

Both timeouts are 15-bit settings, so that no time stamp wraps between visits.
While the sweeper is enabled, every bucket is read by the sweeper or written by
a lookup at least once every 1,536 cycles, so time advances by at most 1,536
ticks between visits whatever the prescaler. An entry that is unexpired at a
visit has an age of at most 32,767, so at the next visit its age is at most
34,303 and below 65,536, and it is seen expired and removed before its time
stamp can wrap. With the sweeper disabled an entry that nobody visits for
65,536 ticks or more can look fresh again, so disable it only for tests.

Lookup
------

A lookup that accesses the table reads its bucket at E5. The ages and the
stored ``last_seen`` both use ``now`` as sampled at the slot's E5 edge.

- A hit is a valid, unexpired way whose signature equals the frame's. If more
  than one way matches, the lowest-numbered is the hit. A hit sets
  ``last_seen`` to ``now``, sets ``closing`` if the frame is a TCP FIN or RST,
  and keeps the class and selected bit.
- On a miss the flow is inserted into a free way. An invalid way is taken
  first, the lowest-numbered if there are several. Otherwise the oldest
  expired way is taken, ties going to the lowest-numbered. The insert writes
  the signature, ``now``, the frame's class, valid, ``closing`` for FIN or RST,
  and the selected bit.
- A miss that finds no free way is refused. Nothing is inserted, the flow is
  not selected, and the frame is counted in the refused row unless a row of
  higher priority takes it.

The write-back at E7 writes the whole bucket and clears (writes as zero) every
other expired way. Every lookup that accesses the table writes its bucket back,
except a refused one, which has no expired way to clear.

Selection
---------

Selection is decided in the flow table, so that the frame three cycles behind
already sees it. A new flow is selected when it is inserted and its class's
session bucket holds a token. The check sees the session level as it stands
after the E5 edge, including a refill that lands at that edge. The token is
taken at E7 and the entry is written with its selected bit set. The next slot
reads the session level at its E5, which is the E8 edge of this slot, so it
sees the take.

Sweeper
-------

The sweeper walks buckets 0 to 255 in order while ``CTRL.sweeper`` is set (its
reset value). It never takes or delays a lookup slot. It reads a bucket on an
SRAM edge that no slot uses, such as the E6 edge of a slot, and writes the
bucket back with its expired ways cleared on a later free edge. It skips the
write when nothing expired, and drops it when a lookup has written that bucket
between its read and its write, since that write-back has cleared the expired
ways already. Either way it moves on to the next bucket. Under saturation one
edge in three is free, and a bucket needs two, so a whole sweep takes at most
1,536 cycles.

A lookup that reads a bucket after the sweeper has read it and before the
sweeper writes it uses the old words and clears the expired ways itself, so the
result equals the sweep followed by the lookup. The sweeper has no effect at
the ports other than keeping the wrap bound.

Clearing
--------

After its reset the slice writes every bucket as zero, and the sweeper starts
once the clear is done.


Verdict and token buckets
=========================

Verdict
-------

The verdict is registered at E8. The first rule that applies decides it.

1. A runt is dropped.
2. A control frame passes.
3. A frame that hits a selected entry, or is inserted selected in its own slot,
   passes.
4. At pressure level 3 the frame is dropped.
5. The frame passes and takes one packet token if its class's packet bucket
   holds one, and is dropped otherwise. The rule sees the packet level as it
   stands after the E7 edge, including a refill that lands at that edge.

Only rule 5 takes a packet token. A frame that does not access the table (a
runt or a non-IP frame) is never selected.

Token buckets
-------------

Each class has a packet bucket and a session bucket. Each is a 16-bit level
with a 16-bit depth and an 8-bit rate. Every ``REFILL_PRESCALE`` + 1 cycles (a
refill tick, with the same restart rule as the time prescaler) each level rises
by the amount below, saturating at its depth. The levels rise two edges after
the refill prescaler restarts.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Pressure level
     - Packet bucket
     - Session bucket
   * - 0
     - ``rate``
     - ``rate``
   * - 1
     - ``rate >> 1``
     - ``rate >> 1``
   * - 2
     - ``rate >> 2``
     - ``rate >> 2``
   * - 3
     - 0
     - ``rate >> 3``

A take and a refill in the same cycle combine as
``min(depth, level + refill) - take``. A COMMIT sets every level to its new
depth. After reset every depth, rate and level is zero, so only control frames
pass until you write the class settings and commit them.

Pressure
--------

The top drives ``prs_level`` from a flip-flop, and each slice registers it
before use. It sets the refill amounts and applies rule 4. How the top chooses
the level is given under Consumption meter.


Statistics
==========

Rows
----

``stats_unit`` keeps 64 rows in one ``ftu_sram_64x256``. Each row holds four
64-bit counters: pass packets [63:0], pass bytes [127:64], drop packets
[191:128] and drop bytes [255:192]. Each frame is counted in exactly one row,
in the pass or drop column of its verdict. The first rule that applies chooses
the row.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Row
     - Contents
   * - 44
     - bad frames (``tuser`` at ``tlast``)
   * - 43
     - runts
   * - 32 to 41
     - control kinds, as in the control table
   * - 42
     - refused inserts
   * - 0 to ``NUM_CLASSES`` - 1
     - every other frame, by class
   * - ``NUM_CLASSES`` to 31
     - unused, read zero
   * - 45 to 47, 49 to 63
     - spare, read zero
   * - 48
     - PTP frames in the ECO'd slice (the late change), zero in the frozen
       slice

The byte count is the frame length at ``tlast`` (32 per beat before the last,
plus the ones in the last ``tkeep``), saturating at 65,535. Each update waits
in a short queue until both its verdict and its length are known. Frames use
slots, so updates come at most one every three cycles and the queue never
overflows.

SRAM schedule
-------------

An update reads its row at one edge and writes it two edges later. The edge
between is free, and register reads use a free edge, so they never delay an
update and are answered within 16 cycles. A read of word 0 of a row reads the
whole row, returns word 0 and keeps the other seven words in a row latch. A
read of words 1 to 7 returns the latch, whichever row's word 0 filled it, and
does not access the SRAM. Read word 0 first, and the other words of the row
then come from the same instant, so a 64-bit counter never tears at a carry.
The latch reads zero after reset. While the slice is clearing, STATS reads
return 0.


Settings and COMMIT
===================

Single-word settings (``CTRL``, ``TIME_PRESCALE``, ``FLOW_TIMEOUT``,
``CLOSE_TIMEOUT``, ``REFILL_PRESCALE`` and, at the top, ``PRS_FORCE``) take
effect at once. Settings wider than one word, the class rules and buckets in a
slice and the meter thresholds at the top, are written to shadow registers and
take effect together at one edge when you write the level's COMMIT register.
A slice's COMMIT copies all of its class shadows to the active copies and sets
every token level to its new depth. The top's COMMIT copies the meter shadows.
Shadows read back the shadow value.

Each setting is used at one point, so a frame in flight during a write sees
either the old or the new value of it. Class rules and the default class are
used at E3, the timeouts at E6 and by the sweeper, the bucket settings at E5,
E7, E8 and each refill tick, and the pressure level at E8 and each refill tick.
The Condor-FTU Interface, section Where requests meet, gives the outcome seen
at the ports.


Top units
=========

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Unit
     - Clock
     - Work
   * - ``ahb_regs``
     - ``hclk``, ``clk``
     - AHB-Lite slave, four-phase crossing, top registers, one common ``cfg_``
       bus to the slices and the egress counters
   * - ``consumption_meter``
     - ``clk``
     - egress occupancy and the bridge's acceptance rate, with hysteresis, to
       a 2-bit pressure level for all slices
   * - ``egress_buffer`` x4
     - ``clk``
     - 128 x 256-bit frame store, descriptor queue, store-space signal,
       frame-number check, head-beat register, per-port counters
   * - ``stream_merge``
     - ``clk``
     - one registered, packet-atomic 4:1 round robin at the ``emu_`` pins, fed
       by an AND-OR bus from the four head registers

AHB registers and the crossing
------------------------------

The slave performs 32-bit NONSEQ and SEQ transfers. Every performed transfer
crosses to the ``clk`` domain, with wait states meanwhile. The ``hclk`` side
holds address, write data and direction and raises a level request, which
reaches the core through two flip-flops. The core copies the held fields once,
at the edge at which its synchronized request rises, performs the access (a top
register, or a ``cfg_`` access to one slice), holds the read data and an error
flag, and raises its acknowledge. The ``hclk`` side copies the answer when its
synchronized acknowledge rises, ends the transfer, and lowers its request. The
core lowers its acknowledge when it sees the request low. The ``hclk`` side
raises a new request only after it has seen the acknowledge low, counting from
a synchronizer that has run for two edges since its own reset.

The core side is not reset. While the core is in reset or clearing it answers
at once with the error flag. In reset it also ends an access that waits for a
slice with the error flag, so the exchange never stalls. From any state it
returns to idle within four ``clk`` cycles of seeing the request low.

The per-port counters of the egress buffers are read over the same common bus
as the slices, so that no cut through the strip carries more than one register
bus.

For a slice access the core raises that slice's ``cfg_sel`` for the one cycle
after its decode and keeps ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` on the
copied fields until the next request. Each slice's ``cfg_ready`` and
``cfg_rdata`` are registered at the top before the four answers are combined,
because the wire from the far slice takes about a third of the cycle, which
leaves too little for the read multiplexer behind it. The core therefore sees
an answer one cycle after the slice gives it. ``cfg_sel`` is never raised again
while the core waits, so every write, and every STATS read that fills the row
latch, is performed exactly once.

.. list-table:: Core access times
   :header-rows: 1
   :widths: 60 40

   * - Access
     - ``clk`` edges from the copy to the acknowledge
   * - top register, or an unmapped region
     - 1
   * - PORT_COUNT
     - 6
   * - STATS read of word 0
     - 8 to 19
   * - every other slice access
     - 7

Consumption meter
-----------------

``OCC`` is the registered sum of the beats stored in the four egress stores
(0 to 512). Each beat of a frame counts until the frame's last beat leaves the
store for the merge, whose output and skid registers hold up to two beats. A
two-beat frame held there behind a stalled bridge therefore no longer counts.
An occupancy level ``L`` rises from ``k`` to ``k`` + 1 when ``OCC >= UP(k+1)``,
and falls from ``k`` to ``k`` - 1 when ``OCC + HYST < UP(k)``, with
``UP(0) = 0``. It moves at most one step per cycle, and the rise is checked
first. Every 1,024 cycles the number of beats that the bridge took
(``emu_tvalid`` and ``emu_tready`` both high) in that window is latched into
``ACCEPT_COUNT``, and ``slow`` is set until the next window's end if
``ACCEPT_COUNT < RATE_MIN`` and ``OCC`` > 0 at that moment. The windows are
counted from the end of the core reset. The level sent to the slices is the
forced level when ``PRS_FORCE`` enables it, and otherwise ``min(3, L + slow)``,
from a flip-flop.

Egress buffer
-------------

Each port's egress buffer stores every ``fwd_`` beat in its 128 x 256-bit
store (four ``ftu_rf_128x64`` side by side) and keeps a queue of 16 frame
descriptors (start, beat count, last ``tkeep`` count, ``tuser``, oversize and
verdict). Beats after a frame's 64th are not stored. Frames leave in arrival
order.

- A frame is sent when it is the oldest, its pass verdict is stored and its
  last beat is stored.
- A frame is discarded on a drop verdict, on ``tuser`` at ``tlast``, or when
  it is longer than 2,048 bytes (more than 64 beats). A discarded frame leaves
  the store at the head in one cycle and is never seen on ``emu_``.
- No frame is ever discarded for lack of space. The buffer drives
  ``fwd_room`` low from a flip-flop while its free beats are fewer than 16 or
  its free descriptors fewer than 8. The slice registers ``fwd_room`` and ANDs
  it into its registered ``mac_tready``, so ``mac_tready`` falls at most two
  edges after ``fwd_room``. Counting the free-space register, the
  ``fwd_room`` flip-flop, the slice's two flip-flops and the three registers
  that forward a beat, at most seven beats, and so at most seven frames, reach
  the store after its free count crosses a threshold, which the margins of 16
  and 8 cover.
- The head-beat register holds the head frame's first beat, so that the frame
  can leave in the cycle after its verdict.

The buffer numbers frames from 0 after reset, in the order in which their first
beats arrive, and expects each verdict to carry the number of the oldest frame
without a verdict. A verdict that carries another number is applied to that
oldest frame as a drop, counted as a verdict error and flagged in
``STATUS``. A verdict that arrives when every stored frame has one is counted
as a verdict error and otherwise ignored. The buffer does not try to realign.

Each frame that leaves the buffer is counted in exactly one of its five
counters, the first that applies in this order: verdict error, dropped by
verdict, bad (``tuser``), oversize, passed. A frame that the slice passed but
the egress discarded is therefore counted both in the slice's pass column and
in the top's bad or oversize counter, and every frame in the passed counter is
sent on ``emu_``.

Stream merge
------------

The merge is one output register stage at the ``emu_`` pins, with a skid
register that holds a beat taken from the head bus while the bridge stalls.
The four head registers drive one AND-OR bus, each gated by its grant. The
merge is packet-atomic and round robin: after a frame of port ``p`` it offers
ports ``p`` + 1, ``p`` + 2, ``p`` + 3 and ``p`` in that order, starting from
port 0 after reset. ``emu_tdest`` carries the port number. Beats of one frame
may have idle cycles between them.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 30 26 22 10 12

   * - Role
     - Macro (wrapper)
     - Size (um)
     - Each
     - Total
   * - flow table, 256 x 512 bits
     - ``fakeram_256x128`` (``ftu_sram_256x128``)
     - 16.72 x 84.00
     - 4 per slice
     - 16
   * - statistics, 64 x 256 bits
     - ``fakeram7_64x256`` (``ftu_sram_64x256``)
     - 33.25 x 46.80
     - 1 per slice
     - 4
   * - egress store, 128 x 256 bits
     - ``fakeregfile_128x64``, two-port (``ftu_rf_128x64``)
     - 8.36 x 33.60
     - 4 per port
     - 16

Every macro has its signal pins on M4 along its west edge in its own
orientation. The kit ships no usable simulation model for the last two, so the
project writes its own. Clock gates (``ftu_clock_gate``) and synchronizers
(``ftu_sync``, ``ftu_reset_sync``) have wrappers too. Every macro input needs
about 50 ps of hold at each corner, about five hold buffers, which comes to
about 4,000 cells in a slice and 6,400 at the top.


Floorplan
=========

Arrangement
-----------

The die is a rectangle. The four slices stand in a row under the north edge,
port 0 at the west, each right under its MAC pins. Plain routing channels of
6.48 um, with no cells, separate them. Between the top's north core edge and the
slices lies a pin band of four rows (1.08 um) that holds the top's buffer for
each MAC port, because every top port needs a buffer of its own and the slices
are macros to the top. The placer keeps other cells out of it. Neither the
strip's rows nor the pin band's reach a slice's edge, since a supply rail there
touches the slice's obstructions, so the slices stand one row (0.27 um) below
the pin band and the strip's rows end one row below the slices.

Under the row of slices lies the top's strip. Its sixteen egress SRAMs stand
upright along the strip's south edge, four for each port in two face-to-face
pairs, so that their pins lie in the 10.8 um gap of each pair and the groups'
outer edges need no access room. Ports 0 and 1 stand under the west part of
their own slices. The PLL keep-out takes most of slice 3's width at the south
edge, so port 3's group stands just west of it and port 2's group next to port 3's.
The 2.16 um corridor between port 3's group and the keep-out holds no rows,
only the wires from the ``clk`` and ``rst_n`` pins. The
rows above the SRAMs form a continuous routing band of about 17 um along the
whole strip, which passes over the keep-out and carries every east-west wire.
The emulator stream's pins stand on the south edge around the gap between the
groups of ports 1 and 2, where the merge is placed. The AHB block and the test
pins are at the west end. The egress logic is placed without regions: the
global placer keeps every other cell out of a region, and flat synthesis
names only the flops after their unit, so a region would hold a port's flops
and crowd the rest of the strip's cells into the rows left over.

In a slice, two flow-table SRAMs stand at the west side, mirrored so that
their pins face inward. The east column holds the stats SRAM under two
flow-table SRAMs, unmirrored, pins facing inward. Stacked SRAMs stand 2.16 um
apart, so that the wire from an upper SRAM's corner pin clears the SRAM below.
The SRAMs start 21.6 um above the south edge, which leaves rows along the south
pins for the output registers, and the MAC input registers take the rows above
the SRAMs. The header path runs down the middle from the north pins to the
south pins. The forwarded stream's pins take the west part of the south edge,
over the top's egress SRAMs, and the verdict, register, pressure, clock, reset
and test pins take its east 19.4 um. The pin placer first set each pin over its
logic after a rough placement. Those places are frozen with the slice of run
slice-final-6 in ``constraints/flow_slice_pins.tcl`` (``make freeze-pins``
wrote it with ``flow/freeze_pins.tcl``), since a new netlist moves the placer's
pins and the top is routed on them.

Utilization
-----------

Each level's utilization is its standard-cell and macro area over the core area
that it can place in, from the synthesized netlist. Each level's outline is its
core plus a margin ``m`` = 2.16 um on every side for its pins. For a slice the
placement area is its core. For the top it is the strip under the slices, less
the part of the keep-out inside the core. The pin band holds only the MAC port
buffers and is left out; counted in, it would lower the top's figure by 1.2
points. The sign-off tool's own figure at the top counts
the slices as macros over the whole core, so the project reports both and says
which is which.

Derived sizes
-------------

The strip's height is set by its east-west wiring, and the slices' shape
follows from it. With ``A_s`` the slice's cell and macro area, ``A_t`` the
top's own, ``C`` = 6.48 um the channel, ``b`` = 1.08 um the pin band, ``m`` =
2.16 um the margin and ``K`` = 42.84 x 32.84 = 1,407 um2 the keep-out inside
the top's core:

.. code-block:: text

   slice core width   W   = chosen from the strip's cut budget (below), on 0.432 um
   slice core height  H   = A_s / 0.54 / W, rounded up to 2.16 um (whole rows and M4 pitches)
   slice outline      W_o = W + 2 m,  H_o = H + 2 m
   die width          D_w = 2 m + 4 W_o + 3 C
   strip height       h   = (A_t / 0.52 + K) / (D_w - 2 m) + r, rounded up to whole rows (r = 0.27 um),
                            since the strip's rows end one row below the slices
   die height         D_h = 2 m + b + H_o + h

``flow/sizes.py`` computes these figures from the synthesized netlists and
writes them to ``build/flow/sizes.txt``. The slice's figures depend on its own
netlist only, so a change at the top does not move the slice's outline.

.. list-table:: Sizes from the synthesis with kept flip-flops (synth-10), and before it (synth-9)
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - synth-10
     - synth-9
   * - Slice cells and area
     - 37,299 cells, 4,713 um2 of cells, 7,174 um2 of macros
     - 37,230 cells, 4,707 um2 of cells
   * - Slice core (W x H), utilization
     - 68.688 x 321.84 um, 22,107 um2, 53.8%
     - the same, 53.7%
   * - Slice outline (W_o x H_o)
     - 73.008 x 326.16 um, 23,812 um2
     - the same
   * - Top cells and area
     - 23,894 cells, 3,040 um2 of cells, 4,494 um2 of macros
     - 23,860 cells, 3,039 um2 of cells
   * - Strip (core width x h), utilization
     - 311.472 x 51.57 um, 51.30 um to the slices, less the keep-out 14,572 um2, 51.7%
     - 311.472 x 51.30 um, 51.03 um to the slices, 14,488 um2, 52.0%
   * - Die (D_w x D_h)
     - 315.792 x 383.13 um, 120,989 um2
     - 315.792 x 382.86 um, 120,904 um2
   * - Sign-off tool's top utilization (slices as macros)
     - 87.1%
     - 87.2%

The top's strip area at 52% grew by less than 1 um2 with the kept flip-flops,
which was enough to round its height up by one row.

Strip wiring
------------

The slices own M1 to M6 and M7 runs north to south, so every east-west wire of
the top runs in the strip, on M2, M4 and M6. An upright egress SRAM blocks M1
to M4, so a cut through an SRAM group keeps M6 over the SRAMs and the three
layers in the routing band. The track pitches are 36 nm (M2), 48 nm (M4) and
64 nm (M6). The usable share counts the rails, the grid's straps and the cells'
pin access on M2:

.. list-table:: Capacity of a north-south cut through an SRAM group
   :header-rows: 1
   :widths: 34 22 22 22

   * - Part of the cut
     - Height
     - Usable share
     - Tracks
   * - M6 over the SRAMs
     - 33.6 um
     - 93% (M6 straps)
     - 487
   * - M2 in the routing band
     - 16.9 um
     - 50% (rails, pin access)
     - 235
   * - M4 in the routing band
     - 16.9 um
     - 80%
     - 281
   * - M6 in the routing band
     - 16.9 um
     - 93%
     - 245
   * - Total
     -
     -
     - 1,248

The demand was measured on the globally routed top of the previous floorplan
(``top-grt-8``, ``make strip-demand CHECKPOINT=5_1_grt.odb``) as the number of
nets whose pins lie on both sides of each cut. It peaks at 917 nets, about 640
of them longer than 20 um, at the east end of port
2's SRAMs, where port 3's stream to the merge (291 wires), the register bus
(83), the pressure and room wires and port 2's own wiring to its SRAMs meet.
Against the cut above that is 73% at the worst cut and 55 to 70% over the other
groups. The 16.2 um least band height in
``flow/sizes.py`` comes from this budget. Going further would take slices
narrower than the outline goal allows (a die of at most 121,000 um2 leaves
slices of about 70 um).

The global router gets these shares through its layer adjustments
(``flow/top_layers.tcl``): 0.2 on M2 and M4, none on M6 and 0.25 on the other
layers, so it sees at least the capacity above. The cut over the keep-out has
no SRAM share and holds about 800 tracks, against port 3's stream and the wires
of port 3's egress logic placed over the keep-out.

A global route of the top's floorplan after a quick placement proves the strip
before the top is placed (``make strip-top``). It must end without overflow,
and its congestion map is kept with the run's record.

Routing layers
--------------

Slices route up to M6 and put their supply pins on M6. The top routes up to
M7, so its wires may cross a slice on M7. M8 and M9 carry only power.

Slice port budgets
------------------

The slice's ports are budgeted once, in one constraint set that holds in all
four placed instances. Budgets count from the mean clock arrival at the
registers of each level, as the sign-off constraints do. The starting figures
below are re-derived once from the top's placement, taking the worst of the
four instances, and then frozen.

.. list-table::
   :header-rows: 1
   :widths: 34 12 16 38

   * - Ports
     - Mode
     - Delay (max)
     - Reason
   * - ``mac_tdata``, ``mac_tkeep``, ``mac_tlast``, ``mac_tuser``,
       ``mac_tvalid``
     - ``func``
     - 0.45 ns in
     - the top's 0.4 ns plus its port buffer and the pin band
   * - ``mac_tready``
     - ``func``
     - 0.45 ns out
     - the same path outward
   * - ``fwd_*``, ``vrd_*``, ``cfg_ready``, ``cfg_rdata``
     - ``func``
     - 0.55 ns out
     - the slice keeps 0.42 ns from its flip-flops to the pin, the top gets
       the wire into the strip and its first logic
   * - ``cfg_sel``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``,
       ``prs_level``, ``fwd_room``
     - ``func``
     - 0.55 ns in
     - a top flip-flop and about 330 um of buffered bus from the AHB block to
       slice 3 take about 350 ps, and the rest is margin
   * - ``rst_n``
     - ``func``
     - 0.5 ns, no hold
     - asynchronous, bounded to the synchronizer beside its pin
   * - ``scan_in``, ``scan_out``
     - ``shift``
     - 2.0 ns in and out
     - the top's scan budget, a fifth of the 10 ns shift cycle
   * - ``test_mode``, ``scan_en``
     - both
     - case analysis
     - held by the sign-off modes, left free in the flow's own constraints

The minimum delay of every timed port is zero.

The frozen budgets are set for each bus from its worst bit over the four
instances on two placements of the top (runs top-place-11 and top-place-12,
which read up to 26 ps apart), plus 10 ps, rounded up to 10 ps. An
output's figure is the top's delay from the pin to its register's setup, and
an input's the arrival at the pin after the clock (``flow/port_budgets.tcl``,
SS, placement parasitics). The egress compares ``vrd_frame`` with its expected
frame and counts ``fwd_tvalid`` in the cycle that they arrive, so those
outputs leave the slice 120 to 180 ps after its clock.

.. list-table:: Slice budgets from the top's placement
   :header-rows: 1
   :widths: 50 25 25

   * - Ports
     - Starting figure
     - Frozen budget
   * - ``mac_tdata``, ``mac_tuser`` in
     - 0.45 ns
     - 0.45 ns
   * - ``mac_tkeep``, ``mac_tlast``, ``mac_tvalid`` in
     - 0.45 ns
     - 0.46 ns
   * - ``mac_tready`` out
     - 0.45 ns
     - 0.47 ns
   * - ``fwd_tdata`` out
     - 0.55 ns
     - 0.09 ns
   * - ``cfg_ready``, ``cfg_rdata`` out
     - 0.55 ns
     - 0.19 ns
   * - ``fwd_tuser`` out
     - 0.55 ns
     - 0.48 ns
   * - ``vrd_pass`` out
     - 0.55 ns
     - 0.57 ns
   * - ``vrd_valid`` out
     - 0.55 ns
     - 0.64 ns
   * - ``fwd_tkeep`` out
     - 0.55 ns
     - 0.65 ns
   * - ``fwd_tlast`` out
     - 0.55 ns
     - 0.76 ns
   * - ``fwd_tvalid`` out
     - 0.55 ns
     - 0.79 ns
   * - ``vrd_frame`` out
     - 0.55 ns
     - 0.85 ns
   * - ``fwd_room`` in
     - 0.55 ns
     - 0.17 ns
   * - ``cfg_sel`` in
     - 0.55 ns
     - 0.20 ns
   * - ``prs_level`` in
     - 0.55 ns
     - 0.30 ns
   * - ``cfg_write`` in
     - 0.55 ns
     - 0.32 ns
   * - ``cfg_wdata``, ``cfg_addr`` in
     - 0.55 ns
     - 0.37 ns


Clocking
========

The ``clk`` pin stands on the south edge just west of the keep-out, with
``rst_n`` beside it. The top's tree runs a trunk west along the strip, with a
tap at each slice's ``clk`` pin and local trees for the top's registers and
SRAMs. The local trees are balanced to the slices' insertion delay, taken from
their timing views, so that paths between a slice and the top see little skew.
``hclk`` enters at the west end and stays there with the AHB block.

In a slice the tree starts at its ``clk`` pin on the south edge and feeds the
SRAMs from the register tree. The registers on each port's paths stay within
30 ps of the mean clock arrival of their level. The trees are built for a
clock-pin slew of at most 60 ps at the typical corner, the sign-off figure for
this kit, and the constraints set no clock-path transition limit of their own.

Registers of 32 bits or more that load on an enable are clock-gated through
``ftu_clock_gate``, whose test enable is ``scan_en``.


Power grid and IR drop
======================

A slice has M1 and M2 rails, M5 and M6 straps and a macro grid that joins the
SRAMs' M4 supply pins to M5. Its supply pins are its M6 straps. The top has the
same rails in the strip and the pin band, M5 straps of 0.216 um every 5.4 um,
M6 straps of 0.288 um every 10.8 um (0.544 um for the four pairs over the
egress stores), and M7, M8 and M9 straps over the whole die, joining each
slice on its M6 pins. M7 repeats every 5.4 um. M8 and M9 carry no signals, so
their straps stand at the 1 um wide-metal spacing: M8 is 2 um wide every 6 um
and M9 1.5 um wide every 5 um, a pitch that divides the bump pitch. Over each
egress store, M5 straps every 1.35 um join its M4 supply
rails to the M6 straps. At this die height the last VSS strap of the 10.8 um
pattern lies over the pin band's north edge, and one VDD strap of M6 runs
along the band's middle, so that the band's rails meet the M5 and M7 straps
through a strap of each net. With a VSS strap in the middle instead, the
band's VDD rails reached the grid only through the channels' M5 straps, 326 um
long, and read 9.13% in ``top-signoff-5``. The power grid stage stops unless
both nets have an M6 strap in the band joined to M7.

Over each slice's north pin span (about 25 um of pins on M3 and M5 at the
slice's edge, with 0.5 um of clearance each side), the band has no VDD strap
of M5: those straps came down to the band's first VDD rail, 0.156 um above
the slice's edge, and with their via stacks they held the M5 tracks into the
pins beneath and the M3 and M4 room beside them, where all 69 router markers
of ``top-eco-3`` lay (review finding R44). There the band's VDD rails join the
grid through the straps on either side of the span, 32.4 um apart, and the
M6 strap along the band joins M7 over its whole length. The VSS straps begin
at the second rail, 0.53 um above the edge, and stay.

Both grids keep their M5 straps 2 um clear of an SRAM, and the SRAMs' own
straps end inside their outline, so the rows in that margin reach the grid
only along their rails (review finding R36). The routed-layout repair
(``flow/grid_eco.tcl``) runs each strap that ends in such a margin on to the
SRAM's edge and joins it to the rails of its net there, while the level's
signal wires are taken up.

The top is fed at supply bumps on a 40 um grid for
each rail, each given to sign-off as source points spread over its pad on M9.

The slices' 176 mW passes through the top's M7 to M9, so those layers set most
of the strip's drop. With the first grid (M8 and M9 of 1.6 um every 20 um, M6
of 0.16 um every 21.6 um, the stores' M5 every 2.7 um) sign-off read 18.1% at
the stores, which reached the grid through two M5 straps and one M6 crossing
each. The M6 straps are spaced as widely as the drop allows, since M6 is the
only east-west layer over an upright store. With M8 and M9 2 um wide every
10 um and every M6 strap 0.288 um wide, the strip read 2.36% on VDD and 2.47%
on VSS (top-signoff-8). The stores draw most of the strip's current, which
spreads through M8 and M9 and reaches them only over M6, and the rows just
above them were fed through their rails alone, because the strap touch-up
copied no M4 to M5 via (review finding R42). The wider M6 pairs, the denser M8
and M9 and the full via stacks read 1.42% and 1.82% in an analysis of that
layout.

The static drop budget of 3% per rail is split into 1% for a slice and 2% for
the top, since the drops of the two levels add. The macro powers are 3 mW for
each ``fakeram_256x128``, 2 mW for each ``fakeram7_64x256`` and 1.5 mW for
each ``fakeregfile_128x64``, that is 14 mW of macros in a slice and 24 mW at
the top. A slice fed over its M6 pins was estimated at about 0.3% and read
0.34% on the 233 um outline; on the 326 um outline it reads 1.16% with the same
grid (``slice-signoff-4``).


Scan
====

Full scan uses SDFH flip-flops stitched by location after placement, with no
chain that mixes clocks. A slice has four chains (``scan_in[3:0]``,
``scan_out[3:0]``). At the top, chains 0 to 3 run on ``clk`` through the top's
own ``clk`` flip-flops and then through slices 0, 1, 2 and 3 in series, and
chain 4 holds the ``hclk`` domain. The slices' chains are balanced within one
flip-flop, and the top's ``clk`` flip-flops are spread evenly over chains 0
to 3. Synchronizer flip-flops (``ftu_sync``, ``ftu_reset_sync``) are kept off
the chains. Every clock gate takes ``scan_en`` on its test enable. Hold across
the slice boundaries in ``shift`` is repaired at the top, with no lock-up
latches.

The flow's own constraints leave ``scan_en`` and ``test_mode`` free, so that
shift paths get hold repair, and the sign-off modes hold them by case
analysis (0 in ``func``, 1 in ``shift``).


First synthesis
===============

The cell counts are the project's own count of the synthesized netlist,
reported against the planned 24,000 and 18,000. ``NUM_CLASSES`` is set, within
8 to 32, so that a slice comes nearest 24,000 cells, and is then fixed as the
RTL default. The locked ``cells`` figures (48,000 and 36,000) are ceilings that
allow for the spread that synthesis settings alone give, and do not replace the
planned sizes.

At 16 classes the slice synthesized to 50,419 cells. The token buckets, the
class rules and the class registers scale with the number of classes, about
1,570 cells a class, but the rest of the slice alone is about 25,000 cells. So
even the accepted minimum of 8 classes stays above 24,000, and 8 comes nearest.
``NUM_CLASSES`` is 8. The runs are recorded in ``runs/first_synthesis.rst``.
The outline figures of the floorplan section come from this synthesis at 8 classes, by
``flow/sizes.py`` with the cells' LEF sizes.

.. list-table:: Cell counts at first synthesis
   :header-rows: 1
   :widths: 40 20 40

   * - Level
     - Planned
     - First synthesis
   * - ``flow_slice``
     - 24,000
     - 50,419 at 16 classes, 37,888 at 8 classes
   * - ``condor_ftu`` (own cells)
     - 18,000
     - 23,482
   * - ``NUM_CLASSES``
     - 16
     - 8


RTL freeze
==========

The RTL is frozen at the content of commit 2c31d98 (``rtl/``, with
``NUM_CLASSES`` = 8). Both benches reach the coverage bar of 90% of lines and
branches, every review finding has its run, and the first routed runs called
for no RTL change. From here on an RTL change needs a reason from a report, a
review finding or a failing test, named in its commit.

Two changes followed, each named with its report in its commit: the sweeper's
write drop in its evaluation state was removed (coverage showed it never
reached, and a proof showed it unreachable), and each slice's configuration
response is registered at the top (flat timing missed by 64.4 ps across the
die).

The outlines were frozen first from the first synthesis. The strip of that
floorplan could not route (1,832 global-route overflow over port 2's stores),
so the outlines were derived again from the strip's cut budget (Floorplan,
Derived sizes) and frozen with the rebuild:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Outline
     - Width x height
     - Area
   * - Slice core, 53.7% utilization (54% target)
     - 68.688 x 321.84 um
     - 22,107 um2
   * - Slice outline (core and 2.16 um margins)
     - 73.008 x 326.16 um
     - 23,812 um2
   * - Top placement area, 51.7% utilization (52% target)
     - 311.472 x 51.30 um strip under the slices, less the keep-out
     - 14,572 um2
   * - Die
     - 315.792 x 383.13 um
     - 120,989 um2

Synthesis keeps every flip-flop apart until it is mapped (a ``keep``
attribute from ``memory_map`` to ``dfflibmap`` in ``flow/synth.tcl``). Yosys'
``opt_merge`` had joined 12 register bits whose next states are equal under
one name (``session_take_pending_class`` into ``result_class``,
``update_valid`` into ``vrd_valid``, ``forward_user`` into ``length_bad``,
``flight[3:0]`` into the header valid stages, ``count[0]`` into
``queue_free[0]``), and sign-off's comparison with the RTL could not pair the
16 RTL registers left without a partner. With the attribute the slice
synthesizes to 37,299 cells against 37,230. The slice's outline does not
change, and the top's strip is one row taller (51.57 um, so the die is
315.792 x 383.13 um). The slice and the top were built again from synthesis
with it.

Closing the routed levels
=========================

Each level finishes in four steps after its detailed route.

- The routed-layout repair (``flow/eco_timing.tcl``) times the layout on the
  global router's guides, repairs slew, capacitance, setup and hold, takes up
  every signal wire and routes the level again on its guides. Routing only the
  changed nets stalled at 605 markers, and timing on the extraction left the
  repair's new nets without wire. In the slice, a session before the repair
  moves late clock branches up (``flow/eco_clock.tcl``, review finding R37),
  and at both levels the M5 straps are run on to the SRAMs' edges while the
  wires are up (``flow/grid_eco.tcl``, R36). At the top, the nets that the
  repair left as they were are then timed on the routing stage's extraction
  and mended as the fix stage below mends them (``flow/mend.tcl``), before
  the wires are taken up, so that the whole level is routed once with them.
- A fix stage (``flow/fix_stage.tcl``, ``5_4_fix``) reads the repair's
  extraction and mends what the guides passed (R39). Data nets with a pin over
  290 ps at the slow corner are repaired with every other net and cell held,
  to 220 ps on placement estimates and with wires broken at 60 um, because the
  estimates read such long nets at about 60% of the extracted slew. A clock
  net with a pin over 58 ps at the typical corner has its driver upsized along
  its own ladder, and where the wire dominates, a repeater takes the far half
  of its loads. Only the nets that changed are routed again. The stage also
  takes back the strap shapes that the repair laid on the SRAMs' own straps
  (``flow/grid_cleanup.tcl``). At the top the stage cleared every slew miss,
  but its route stopped three times on flop pins that new buffers had left
  without an access point and ended with 172 markers (top-fix-3), so the top
  mends inside its repair instead and goes from there straight to the
  threshold swap (``TOP_VT_FROM`` in ``mk/backend.mk``). The stage first
  sizes gates up on the extraction where setup fails, since the repair timed
  them on estimates, and resized cells are legalized and routed again with the
  mended nets. In the late change it also gives a slew-failing net a stronger
  driver where one brings the net under 270 ps on the extraction (R41).
- A threshold swap (``flow/vt_stage.tcl``, ``5_5_vt``) then works on the
  extracted layout. Cells on the paths under the setup margin take the SLVT
  flavour of their own cell, and cells on failing hold paths a slower one
  where setup keeps 20 ps. The margin is 10 ps in the slice and 5 ps at the
  top, since flat timing read the slice's boundary paths 6.1 ps worse than
  either level alone. The drivers of nets still over the slew limit take
  SLVT too (27 drivers at the top), and so do the buffers of an SRAM's own
  clock branch where its data inputs miss hold. An SLVT cell has the same
  outline and pins, so no cell moves and no wire changes. SLVT is held under the 28% limit by the project's
  share check. Clock buffers whose sinks see more than 60 ps at the slow
  corner take SLVT as well.
- Fill, GDS and the final extraction (``flow/finish.tcl``). At the top, the
  slice's abstract in the database takes the final slice LEF's obstructions on
  the SLVT implant layers, which the threshold swap adds after the top was
  placed on the slice's routed LEF. They carry no routing.

Sign-off and the late change
============================

Sign-off runs at each level from ``signoff/flow_slice.toml`` and
``signoff/condor_ftu.toml``, each of which includes its locked limits. The
project's own scripts cover flat timing across both levels with extracted
parasitics, utilization as defined above, clock skew and insertion delay, the
SLVT share, a scan shift simulation through every chain, and a four-state
simulation in which no control output is unknown after reset.

The late change makes precision time protocol messages control traffic (see
PTP messages). It is carried as an ECO on the routed slice, with its outline,
pins and macros unchanged and under 1% of its instances touched. Spare gates
placed after global placement in each slice make this possible.

The frozen RTL in ``rtl/`` stays as it is, so that make still rebuilds the
frozen database, and it does not have the change. The ECO's RTL is the patch
``eco/ptp.patch``. It compares the E1 port fields of ``hdr_parser`` with 319
and 320 on either side and the E1 protocol with 17, and registers the result
at E2 as one flag, ``parsed_ptp_udp``, beside the other parsed fields. It adds
the EtherType compare and that flag to ``ctrl_match``, ahead of every other
kind, and code 11 and row 48 to ``ftu_pkg``. That one register is added and
none is renamed, because code 11 fits the 4-bit control kind and row 48 the
6-bit row. A first form of the patch compared the canonical ports ``lo_port``
and ``hi_port`` between E2 and E3 inside ``ctrl_match``; on the layout those
compares hung behind port registers that already drive the 16 class rules
across the slice, and the ECO'd slice missed setup by 69.5 ps (review finding
R46). A bench change, when there is one, is the patch
``eco/ptp_tb.patch`` against ``tb/``. Make applies both, without fuzz, to
copies in ``build/eco``, never to ``rtl/`` or ``tb/``, and stops when a patch
no longer applies exactly.

.. list-table:: Make targets of the ECO
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Result
   * - ``ptp-rtl``
     - the patched copies in ``build/eco/rtl`` and, with a bench patch,
       ``build/eco/tb``
   * - ``ptp-cases``
     - the ECO's vectors, from the reference model with PTP enabled
   * - ``ptp-bench-slice``, ``ptp-bench-top``
     - both benches on the patched copies, built in ``build/eco/tb_build``
   * - ``ptp-synth-slice``
     - the patched slice synthesized by the frozen ``flow/synth.tcl``, run
       from ``build/eco/synth`` so that its netlist lands in
       ``build/eco/synth/build/flow/flow_slice`` and the frozen one is not
       touched

The reference model has the change behind an option (``ptp`` of ``Slice``,
``Top`` and ``Scenario``, ``--ptp`` of ``model/gen_cases.py``), which is off by
default, so ``make cases`` writes the frozen vectors byte for byte. ``make
ptp-cases`` writes into ``tests/cases`` only the runs that PTP changes, under
names with ``ptp_`` (``slice_ptp_parse.hex`` and ``top_ptp_frames.hex``), and
one run of PTP frames for each bench (``slice_ptp.hex`` and ``top_ptp.hex``). A
run in which no frame is PTP keeps its frozen vectors, and the ECO benches read
the ``ptp_`` version of a run wherever there is one. The frozen parse and
frames runs send PTP frames as ordinary traffic, so they fail on the patched
RTL by design. ``make ptp-bench-slice ECO_VECTORS=frozen`` runs the frozen
vectors alone and shows this.

The PTP runs send PTP frames at every pressure level with no tokens, and then
beside ordinary frames that have tokens. They cover the EtherType and both UDP
ports, on either side, at every VLAN depth, over IPv4 with IHL 5 to 15 and
IPv6, to the gPTP address, as a runt and as a bad frame. With them go the near
misses above, EtherType 0x88F8, a third VLAN tag, an IPv6 hop-by-hop header and
an IPv4 first fragment. The runs then read every stats row used, rows 35, 41
and 48 among them, and the packet level of class 0.

Synthesized on its own, the change adds 43 cells to ``ctrl_match`` (52 to 95)
and 4 to the row map of ``control_row`` (13 to 17), and no flip-flop. The
compares sit between the E2 and E3 registers beside the class rules' port
range compares, which are deeper, so they add no critical path. A full
resynthesis of the patched slice gives 37,219 cells against 37,230 frozen,
with the same 6,562 named flip-flops. The difference is the mapper
restructuring logic elsewhere, not the size of the change.

ECO of the routed slice
-----------------------

The change reaches the layout through ``flow/eco_ptp.tcl``, a stage that edits
the frozen routed slice (``6_final.odb`` and its SPEF). It compares the frozen
synthesized netlist with the patched one, rebuilds the input cones of the
registers whose next state differs, and routes again only the nets whose pins
changed. Every other cell stays where it is.

The comparison is done by ``flow/eco_cones.py``. Flip-flops carry their
register names in both netlists, while gate and net names differ. Every net is
labelled by the structure of its cone down to register outputs, ports and
macro outputs, with buffers passed through and the inputs of symmetric gates
sorted, so that sizes, flavours and buffering do not count. An endpoint (a
register, clock-gate or macro input, or an output port) whose label differs is
simulated with random values, and the endpoints that agree are then proven
equal by SAT sweeping in ABC. Those left over are the changed registers. Their
cones are copied from the patched netlist down to nets that the frozen one
already has, found by equal structure, by comparing every row of cones with at
most 16 leaves, or by proof. Only the gates above those nets are new. Before
the database is opened, the patch is applied to the frozen netlist and proven
equal to the patched netlist at every changed endpoint.

With the current RTL the change alters seven registers, and the patch holds 58
gates and no flip-flop.

.. list-table:: Registers changed by the PTP patch
   :header-rows: 1
   :widths: 40 60

   * - Register
     - Change
   * - ``frame_control[3:0]``
     - control kind, code 11 for PTP ahead of every other kind
   * - ``u_stats_unit.update_row[0]``, ``[1]``, ``[4]``
     - row 48 for code 11

In the database each new gate takes the nearest free spare of its kind within
10 um, whose inputs then leave the cluster's tie cell. Where no spare fits, a
cell of the patched netlist's type is added at the centre of the cells it
connects to. A register that the patched netlist adds takes a spare scan flop
in the same way and is renamed after the register. It is clocked from the
clock net of the nearest register that reads it, and its scan input and enable
are tied low. The changed registers' D pins are then moved to the new logic,
and frozen gates left driving nothing are removed up their cones. Spares,
flip-flops, clock gates and macros are never removed.

The new cells are legalized with all frozen cells locked, and repair then
runs with every net and cell outside the changed logic set dont_touch. The
frozen layout has nets inside the repair margins that sign-off passes, and the
repair would otherwise buffer those too. It times the layout on placement
estimates, because the frozen SPEF has no parasitics for the new nets and only
the old pins of the nets that gained loads. These estimates read long wires
short, so the repair works to 220 ps of slew, breaks wires over 60 um and
keeps 40 ps of setup margin. With a spare reach of 40 um and the repair to the
estimates alone, the first ECO read +6.5 ps of setup before routing and
-401.7 ps after it (slice-ptp-eco-2). The new and resized cells are legalized
again, the touched nets are routed again from the incremental global route,
and the rows are filled.
The stage writes ``5_3_eco.odb`` and reports the cells added, removed, resized
and moved, the spares used, the nets routed again, the routing markers and the
share of the slice's instances changed (``reports/5_3_eco_ptp.rpt``). It stops
when that share reaches 1%. Note that the detailed router visits the whole
slice, however small the change, so the stage takes about as long as the
frozen routed repair.

The ECO'd slice then takes the slice's own fix stage and threshold swap
(``5_4_fix`` and ``5_5_vt``) on its extraction, as the frozen slice did.
These stages, and the frozen ``flow/finish.tcl`` and ``flow/views.tcl`` after
them, run in ``build/eco/layout``. There ``build/flow/flow_slice`` is the ECO's
own folder, so the frozen scripts keep the level name ``flow_slice`` that the
constraints, the routing layers and the GDS need, and write nothing into the
frozen slice's folder.

.. list-table:: Make targets of the ECO'd slice
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Result
   * - ``ptp-eco-slice``
     - ``build/eco/layout/build/flow/flow_slice/5_3_eco.odb`` with its SPEF
       and reports
   * - ``ptp-final-slice``
     - GDS, DEF, netlist and SPEF of the ECO'd slice
   * - ``ptp-views-slice``
     - its timing views, LEF and copies of netlist, SPEF and GDS in
       ``views/``
   * - ``ptp-final-top``
     - the top with the ECO'd slice in all four instances, in
       ``build/eco/top/build/flow/condor_ftu``: the top's own layout from its
       routed-layout repair (``5_3_eco``), its threshold swap and hold stage
       run again on the ECO'd slice's views, and its finish stage with the
       ECO'd slice's GDS

You can point the stage at other inputs with make variables:
``ECO_FROZEN_DB`` (the frozen ``6_final.odb``, with ``ECO_FROZEN_SPEF``
beside it), ``ECO_FROZEN_NETLIST`` (its ``1_synth.v``) and
``ECO_PATCHED_NETLIST`` (the netlist of ``ptp-synth-slice``). ``ECO_LAYOUT``
moves the folder, and ``ECO_THREADS`` sets the thread count (4).
