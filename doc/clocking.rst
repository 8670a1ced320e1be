===============================================================================
Morioka-TMRX Clocking
===============================================================================

1. Design
=========

clk_core is made in the top level from clk_wb and clk_nb by a glitch-free
mux of two clock gates and an OR. Each gate has its own control side, clocked
by the source that it gates, and the select comes from CLOCK.SELECT on
clk_host. A side opens its gate only after the other side's gate has been
seen closed, and a new select is taken only once both sides have finished the
previous switch. Scan muxes at the clk_wb, clk_nb and clk_host pins and one
after the OR give every register clk_scan in scan_shift.

The clock path is listed below in order from the pins. Instance names are
those of ``tmrx``.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Inputs
     - Output
   * - ``u_scan_mux_wb``
     - ``tmrx_clock_mux``
     - clk_wb, clk_scan, ``scan_mode``
     - wideband source and wideband control clock
   * - ``u_scan_mux_nb``
     - ``tmrx_clock_mux``
     - clk_nb, clk_scan, ``scan_mode``
     - narrowband source and narrowband control clock
   * - ``u_scan_mux_host``
     - ``tmrx_clock_mux``
     - clk_host, clk_scan, ``scan_mode``
     - clk_host of the top and of every channel
   * - ``u_clock_switch/u_gate_wb``
     - ``tmrx_clock_gate``
     - wideband source, ``enable_wb``, ``scan_en``
     - gated clk_wb
   * - ``u_clock_switch/u_gate_nb``
     - ``tmrx_clock_gate``
     - narrowband source, ``enable_nb``, ``scan_en``
     - gated clk_nb
   * - ``u_clock_switch/u_or``
     - ``tmrx_clock_or``
     - both gated clocks
     - switched clock
   * - ``u_clock_switch/u_scan_mux_core``
     - ``tmrx_clock_mux``
     - switched clock, clk_scan, ``scan_mode``
     - clk_core of the top and of every channel

2. Clock Mux
============

2.1 Control
-----------

The control of the mux is in ``tmrx_clock_switch`` and has three parts. The
host part holds ``select_taken``, the select that the mux is working
towards. The wideband part runs on clk_wb and drives ``enable_wb``, and the
narrowband part runs on clk_nb and drives ``enable_nb``. Each enable flop
changes on a rising edge of its own source, while the source is high and the
gate's latch is closed, so a gate passes or stops whole pulses only.

The registers of the control are listed below with their next values.

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Reset
     - Next value
   * - ``select_taken``
     - clk_host
     - 0
     - the select being written, or CLOCK.SELECT, when settled
   * - ``select_wb``, ``select_nb``
     - clk_wb, clk_nb
     - 0
     - ``select_taken`` through ``tmrx_sync``
   * - ``enable_nb_wb``
     - clk_wb
     - 0
     - ``enable_nb`` through ``tmrx_sync``
   * - ``enable_wb_nb``
     - clk_nb
     - 0
     - ``enable_wb`` through ``tmrx_sync``
   * - ``enable_wb``
     - clk_wb
     - 0
     - ``!select_wb && !enable_nb_wb``
   * - ``enable_nb``
     - clk_nb
     - 0
     - ``select_nb && !enable_wb_nb``
   * - ``state_wb``
     - clk_wb
     - 1
     - ``select_wb`` once the wideband part is done
   * - ``state_nb``
     - clk_nb
     - 1
     - ``select_nb`` once the narrowband part is done
   * - ``active``
     - clk_host
     - 0
     - ``select_taken`` when settled

A part is done when its own enable matches its select and its view of the
other enable matches it too. For select 1 the wideband part is done when
``enable_wb`` is 0 and ``enable_nb_wb`` is 1, and the narrowband part when
``enable_nb`` is 1 and ``enable_wb_nb`` is 0. For select 0 the roles are
exchanged. ``state_wb`` and ``state_nb`` cross to clk_host through
``tmrx_sync``, and the host part is settled when both equal
``select_taken``.

2.2 Completion interlock
------------------------

``select_taken`` changes only while the control is settled. A select written
during a switch is kept in CLOCK.SELECT and taken at the first clk_host edge
at which the control is settled again, so the mux always ends on the last
value written. Without the interlock, a second change could reach one part
while the other still acts on the first, and both gates would open together.

In the settled state each part's select equals ``select_taken`` and each
part's view of the other enable is current, so every switch starts from the
same state as a single switch from reset. The reset value 1 of the state
flags keeps the control unsettled after a core reset until both parts have
come up on clk_wb, and no select is taken before then.

2.3 Switch time
---------------

A switch starts at the clk_host edge at which ``select_taken`` changes. For
a write that finds the control settled this is the edge of the write itself,
at which ``reg_ack`` rises. The switch ends at the first rising edge of
clk_core from the new source. The worst case of each step is given below,
with T_wb = 7.407 ns and T_nb = 23.364 ns, for zero delay.

.. list-table::
   :header-rows: 1

   * - Step, clk_wb to clk_nb
     - Edge
     - Latest (ns)
   * - ``select_taken`` changes
     - clk_host
     - 0.000
   * - first flop of ``select_wb``
     - next clk_wb edge
     - 7.407
   * - ``select_wb`` is 1
     - clk_wb
     - 14.814
   * - ``enable_wb`` falls, the last clk_wb pulse passes
     - clk_wb
     - 22.221
   * - first flop of ``enable_wb_nb``
     - next clk_nb edge
     - 45.585
   * - ``enable_wb_nb`` is 0
     - clk_nb
     - 68.949
   * - ``enable_nb`` rises, the gate's latch opens in the low phase
     - clk_nb
     - 92.313
   * - first clk_core pulse from clk_nb
     - clk_nb
     - 115.677 (4.95 T_nb)

.. list-table::
   :header-rows: 1

   * - Step, clk_nb to clk_wb
     - Edge
     - Latest (ns)
   * - ``select_taken`` changes
     - clk_host
     - 0.000
   * - first flop of ``select_nb``
     - next clk_nb edge
     - 23.364
   * - ``select_nb`` is 0
     - clk_nb
     - 46.728
   * - ``enable_nb`` falls, the last clk_nb pulse passes
     - clk_nb
     - 70.092
   * - first flop of ``enable_nb_wb``
     - next clk_wb edge
     - 77.499
   * - ``enable_nb_wb`` is 0
     - clk_wb
     - 84.906
   * - ``enable_wb`` rises
     - clk_wb
     - 92.313
   * - first clk_core pulse from clk_wb
     - clk_wb
     - 99.720 (4.27 T_nb)

Both are within the limit of six clk_nb cycles (140.184 ns). A synchronizer
flop that resolves one edge late adds one cycle of its clock, and one such
delay on either side still leaves the switch within the limit.

The select of a write that meets a switch in progress is taken when the
state flags of that switch reach clk_host, at most three clk_wb or clk_nb
cycles and three clk_host cycles after the switch's first new pulse, and its
own switch then follows the tables above.

2.4 Pulse width
---------------

Every high phase of clk_core is a whole high phase of one source, because a
gate's latch holds its enable while its source is high. Every low phase is a
whole low phase of one source or the gap of a switch. The gate that opens
does so three of its own edges after the other enable fell, at the earliest,
and the last pulse of the other source ends half of its period after that
fall. The gaps are therefore at least 3 T_nb - T_wb / 2 = 66.4 ns from clk_wb
to clk_nb and 3 T_wb - T_nb / 2 = 10.5 ns from clk_nb to clk_wb. The
shortest phase of clk_core is the clk_wb half period, 3.7035 ns, against the
floor of 3.7 ns.

At the slow corner the rise and fall delays of the gate, OR and scan mux
differ by 30 to 70 ps, which narrows the clk_wb low phase below 3.7 ns with
no switch at all. This distortion is left to the pulse-width checks of
static timing, and the clock switch test runs at zero delay.

2.5 West port during a switch
-----------------------------

The down-converter launches samples and captures the frequency word on its
own copy of the selected source, so in each switch there is a time in which
it and clk_core run on different sources. ``tmrx_source_guard`` bridges it.
It synchronizes ``select_taken`` into clk_core, drives the copy onto
``dc_source`` and, from the edge at which the copy changes, holds the guard
for 32 edges. The guard clears the valid of stage 1 and holds the word
register beside the west pins, so no sample is taken and no word is
presented in that time.

The copy changes no later than the last pulse of the old source. The old
side needs the edge after its own synchronizer's second stage to close its
gate, and the clk_core synchronizer samples the same edges of that source
later in each cycle, by the tree's insertion. The guard therefore starts at
or before the first pulse of the new source, even with one synchronizer
flop resolving one edge late. It ends 32 clk_core edges after the change,
which leaves the neighbour 32 cycles of the new source, minus the gap of the
switch, to follow.

2.6 Status
----------

The mux reports on clk_host in the CLOCK register. The bits are listed
below.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Value
   * - 0
     - SELECT
     - The last value written, reset to 0 by ``rst_host_n``
   * - 8
     - SWITCHING
     - 1 while the control is not settled or SELECT differs from
       ``select_taken``
   * - 9
     - ACTIVE
     - The source of the last completed switch (0 clk_wb, 1 clk_nb)

SWITCHING falls and ACTIVE takes the new source two or three clk_host cycles
after both parts are done.

3. Scan Clocks
==============

In scan_shift ``scan_mode`` is 1 and every register is clocked by clk_scan.
The muxes at the clk_wb and clk_nb pins clock the mux control and the
wideband and narrowband reset synchronizers, so chains 0 and 1 shift through
them. The mux after the OR makes clk_core equal to clk_scan, so shifting
values through ``enable_wb`` and ``enable_nb`` cannot stop clk_core. The mux
at the clk_host pin feeds the top and the channels' clk_host. Both clock
gates take ``scan_en`` as test enable, and the channels' clock gates do the
same.

In functional operation ``scan_mode`` is 0 and clk_scan may run or stop. The
three pin muxes then add the same delay to each source, which the insertion
budget of the specification includes.

4. Resets
=========

4.1 Synchronizers
-----------------

Each domain releases its reset through its own ``tmrx_reset_sync``
(asynchronous assertion, release at the second rising edge), and each side
of a handshake also sees the other side's reset through a synchronizer on
its own clock. ``scan_mode`` holds every synchronized reset inactive. The
channels synchronize both raw resets themselves. The synchronizers of the
top are listed below.

.. list-table::
   :header-rows: 1

   * - Instance
     - Raw reset
     - Clock
     - Clears
   * - ``u_reset_wb``
     - ``rst_core_n``
     - clk_wb
     - Wideband part of the mux control
   * - ``u_reset_nb``
     - ``rst_core_n``
     - clk_nb
     - Narrowband part of the mux control
   * - ``u_reset_core``
     - ``rst_core_n``
     - clk_core
     - Carrier loop, repeaters, core side of the apply and the snapshot
   * - ``u_reset_host``
     - ``rst_host_n``
     - clk_host
     - Register block, frame arbiter, host side of the apply and the
       snapshot
   * - ``u_reset_core_seen``
     - ``rst_core_n``
     - clk_host
     - Host part of the mux control, host side of both handshakes
   * - ``u_reset_host_apply``
     - ``rst_host_n``
     - clk_core
     - Core side of the apply
   * - ``u_reset_host_seen``
     - ``rst_host_n``
     - clk_core
     - Core side of the snapshot and its held data

``u_reset_core_seen`` and ``u_reset_host_apply`` are two plain flip-flops
(``tmrx_sync``), so the other side's reset is asserted and released at the
second edge of their own clock. The handshake registers that they clear
decide the load of registers outside that reset (``status_host``, the
applied registers and ``reg_ack`` on clk_host, ``config_core`` and the
lock detector under ``apply_taken`` on clk_core), and an assertion between
two edges could tear such a load. ``u_reset_core_seen`` has no reset of its
own and ``u_reset_host_apply`` is cleared by the core reset. The snapshot's
core side may be cleared asynchronously, because its held data is cleared
with it.

The host part of the mux control takes the core reset and not the host
reset. A host reset changes only CLOCK.SELECT, and the control takes that
change through the interlock like a write, so a host reset during a switch
cannot open both gates.

4.2 Clocks during and after a reset
-----------------------------------

While ``rst_core_n`` is low both enables are 0 and clk_core is stopped. The
gates' latches let a pulse that has begun run to its end, so the assertion
never shortens a pulse. Every register on clk_core has an asynchronous reset
and needs no clock to clear. After ``rst_core_n`` rises, the wideband part
leaves reset at the second clk_wb edge, ``enable_wb`` rises at the third and
clk_core starts with the fourth (at most 29.6 ns). The clk_core domain leaves
reset at the second clk_core edge. If CLOCK.SELECT is 1, the host part takes
it once both parts have settled on clk_wb, and clk_core carries clk_nb within
about 300 ns of the end of the reset.

A host reset alone returns CLOCK.SELECT to 0. The host part takes it at the
next clk_host edge at which it is settled, and clk_core carries clk_wb within
one clk_host cycle and 4.27 clk_nb cycles of the reset's start, unless a
switch was in progress.

4.3 Minimum length
------------------

Every register of the clocking logic and the top control clears
asynchronously, the host side of the crossings sees the core reset within
two clk_host cycles (40 ns), and the clock-gate latches, which have no reset,
close in the first low phase of their source after the enables fall. From
any state, a reset of one clk_nb cycle (23.364 ns) therefore leaves the mux
stopped with both latches closed, and the release sequence of section 4.2
needs no minimum length. The 400 ns of section 6 of the Interface document
covers this with a wide margin, and it stands for the other units.

5. Crossings
============

5.1 List
--------

The crossings of the top are listed below. None relies on a relation between
the clocks. Each is bounded in the constraints by
``set_max_delay -ignore_clock_latency`` of one period of the destination
clock, with ``set_false_path -hold``. The channel's own crossings are listed
in the Channel Control document.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - ``select_taken``
     - clk_host
     - clk_wb, clk_nb, clk_core
     - ``tmrx_sync``, changed only while settled
   * - ``enable_wb``
     - clk_wb
     - clk_nb
     - ``tmrx_sync``
   * - ``enable_nb``
     - clk_nb
     - clk_wb
     - ``tmrx_sync``
   * - ``state_wb``, ``state_nb``
     - clk_wb, clk_nb
     - clk_host
     - ``tmrx_sync``, one flag each
   * - ``rst_core_n``
     - port
     - clk_wb, clk_nb, clk_core, clk_host
     - ``tmrx_reset_sync``
   * - ``rst_host_n``
     - port
     - clk_host, clk_core
     - ``tmrx_reset_sync``
   * - Applied fields, 102 bits
     - clk_host
     - clk_core
     - Held data under the apply toggle, ``tmrx_config_apply``
   * - Status, 65 bits
     - clk_core
     - clk_host
     - Held data under the snapshot toggle, ``tmrx_status_snapshot``

5.2 Apply
---------

``tmrx_config_apply`` carries held configuration from clk_host to clk_core,
and the channel uses it as well. A write to APPLY toggles
``request_toggle``. The core side synchronizes it, and at the first edge at
which it differs from ``acknowledge_toggle`` it loads ``config_host`` into
``config_core``, copies the toggle and raises ``apply_taken`` for one cycle,
the first cycle with the new configuration. APPLY_PENDING
(``apply_pending``) is 1 from the write until the returned toggle has reached
clk_host. While it is 1 the register block holds writes to the applied
registers and to APPLY, so ``config_host`` is stable whenever the core side
can load it.

Both toggles are cleared while either side is in reset, as each side sees
both resets, and the host side toggles once by itself in the first cycle
after both of its resets have ended. The core side therefore loads the
registers after every reset of either side, whatever the apply count was.
APPLY_PENDING falls by the second clk_host edge after rst_core_n falls and
is 0 until the core side leaves reset, so no write waits on it longer. A
host reset that meets a load can leave a mixed configuration on the
core side until the apply that follows the reset.

The ports of ``tmrx_config_apply`` are listed below. ``WIDTH`` sets the
number of held bits and ``RESET_VALUE`` their value in a core reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk_host``
     - in
     - 1
     -
     - Host clock
   * - ``rst_host_n``
     - in
     - 1
     - clk_host
     - Host reset, synchronized
   * - ``rst_core_seen_n``
     - in
     - 1
     - clk_host
     - Core reset, synchronized on clk_host
   * - ``apply_request``
     - in
     - 1
     - clk_host
     - Write to APPLY accepted in this cycle
   * - ``config_host``
     - in
     - WIDTH
     - clk_host
     - Applied registers
   * - ``apply_pending``
     - out
     - 1
     - clk_host
     - Apply in flight
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock
   * - ``rst_core_n``
     - in
     - 1
     - clk_core
     - Core reset, synchronized
   * - ``rst_host_seen_n``
     - in
     - 1
     - clk_core
     - Host reset, synchronized on clk_core
   * - ``config_core``
     - out
     - WIDTH
     - clk_core
     - Held configuration
   * - ``apply_taken``
     - out
     - 1
     - clk_core
     - One cycle, the first with a new ``config_core``

5.3 Snapshot
------------

``tmrx_status_snapshot`` carries status from clk_core to clk_host, and the
channel uses it as well. The core side captures ``status_core`` into a held
register and toggles ``capture_toggle`` at the same edge. The host side
synchronizes the toggle, loads the held register into ``status_host`` and
returns the toggle, and the core side captures again once the returned
toggle arrives. Every read of ``status_host`` is one capture, never a mix of
two. A snapshot is renewed about every three cycles of each clock. Both
toggles are cleared while either side is in reset, and ``status_host``
keeps the last snapshot until a new one arrives. It is cleared by the host
reset only.

The held register is cleared by the host reset only, and it captures only
while ``rst_core_n`` is high. The core reset clears the status registers
and both toggles between two edges, and the last clk_core edge reaches the
snapshot after that has begun (section 4.2). Cleared toggles make the
capture condition true, so without ``rst_core_n`` in it that edge could
load a status that is part cleared into the held register while a host load
of it is on its way. With it, the core reset can only turn the capture off,
and the held register never changes while a host load of it may be on its
way. A capture that such an edge makes when no load is on its way is never
loaded. Its toggle changes after ``rst_core_n`` has fallen and would load
``status_host`` at the third clk_host edge that sees it, while the host
side's handshake is in reset from the second clk_host edge after
``rst_core_n`` falls. The first capture after the reset replaces it.

The ports of ``tmrx_status_snapshot`` are listed below. ``WIDTH`` sets the
number of status bits.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock
   * - ``rst_core_n``
     - in
     - 1
     - clk_core
     - Core reset, synchronized
   * - ``rst_host_seen_n``
     - in
     - 1
     - clk_core
     - Host reset, synchronized on clk_core
   * - ``status_core``
     - in
     - WIDTH
     - clk_core
     - Live status
   * - ``clk_host``
     - in
     - 1
     -
     - Host clock
   * - ``rst_host_n``
     - in
     - 1
     - clk_host
     - Host reset, synchronized
   * - ``rst_core_seen_n``
     - in
     - 1
     - clk_host
     - Core reset, synchronized on clk_host
   * - ``status_host``
     - out
     - WIDTH
     - clk_host
     - Last snapshot

6. Clock Switch Test
====================

The clock switch test in ``tests/clock_switch`` runs ``tmrx`` in Icarus at
zero delay, on the RTL or on a netlist with the kit's cell models. The
sources are 50% clocks at random phases, and clk_scan runs as well. Both
resets are held for 400 ns and released at random times. The test then makes
600 random CLOCK.SELECT writes, half of them 0 to 10 clk_host cycles after
the previous write completes and the rest 11 to 60 cycles after, which gives
about 290 switches.

Each switch is one item, from the change of ``select_taken`` to the next. An
item fails if a high or low phase of clk_core is shorter than 3.7 ns, if a
rising edge of clk_core is not an edge of either source, if the new source's
first pulse comes later than six clk_nb cycles, or if ``select_taken``
changes again before it. A last item checks that CLOCK reads the last value
written with SWITCHING at 0 and ACTIVE equal to it, and that clk_core carries
that source.

Host resets meet the mux while clk_core runs. Each lasts 400 to 600 ns, and
they come 0.3 to 2.3 us apart, a quarter at random times, half 0 to 160 ns
after a select change is taken and a quarter 0 to 60 ns after a CLOCK write
that the interlock holds. After each one the test checks that no clk_nb is
taken while ``rst_host_n`` is low, that 0 is taken once the control has
settled and clk_core reaches clk_wb within 3 T_nb + 4 T_wb, and that
CLOCK.SELECT then reads 0. Throughout the run ``enable_wb`` and
``enable_nb`` must never be high together. Two last items count these
errors and fail if fewer than 20 resets fall in a switch, 10 in the
settling after one or 5 beside a held write.

The test prints the shortest phases, the longest switch in
clk_nb cycles and a final line of items passed and failed.
``make -C tests/clock_switch rtl`` runs three seeds on the RTL, and
``make -C tests/clock_switch netlist NETLIST=... CHANNEL=...`` on a netlist.

The results on the whole RTL, the channel included, are given below.

.. list-table::
   :header-rows: 1

   * - Seed
     - Switches
     - Shortest high (ns)
     - Shortest low (ns)
     - Longest switch (T_nb)
     - Items
   * - 1
     - 322
     - 3.7035
     - 3.7035
     - 4.91
     - 325 passed, 0 failed
   * - 2
     - 319
     - 3.7035
     - 3.7035
     - 4.94
     - 322 passed, 0 failed
   * - 3
     - 326
     - 3.7035
     - 3.7035
     - 4.94
     - 329 passed, 0 failed

These runs, at commit 8d67383, met 86, 59 and 67 host resets, with no
double enable and no reset error. Before that commit a CLOCK write held in
the host reset reached the accepted select and moved clk_core to clk_nb,
and the same seeds failed one item each, with 18 to 34 reset errors, on
the RTL and on the top netlist of run r19. Copies of the switch whose
accepted select the host reset also clears, or follows the host bit at
once in that reset, failed 15 to 26 items with both enables high 3 to 9
times and low phases down to 0.69 ns.

With the interlock removed from a copy of the switch, so that every write
is taken at once, the same seeds failed 23, 25 and 18 items, with low phases
of clk_core down to 0.29 ns. The netlist run waits for the final netlist.
