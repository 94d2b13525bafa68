Design review
=============

The plan was reviewed twice against the requirements, by working concrete
cases through it. Each row gives the failing case, its severity, the fix now
in the specification (or the reason for none) and the test or run that covers
it. Bench runs are named by their ``+test`` plusarg. Run results are in
``runs/`` and the README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A mispredict squashes entries 21 to 30, but an update built on a
       wrong-path lookup arrives a cycle later, is allocated as tag 21 and
       later drains into its bank.
     - high
     - Every update carries an epoch. The block advances its epoch on each
       accepted mispredict and drops updates of another epoch, counting them
       as squashed.
     - ``mispredict`` run (updates one to three cycles after ``mp_valid``),
       random runs, bu_inflight checked every cycle
   * - DR-2
     - Above the mark, drains to bank 3 beat a lookup to bank 3 every cycle,
       or lookup 1 loses twice in a row to lookup 0 after a drain won.
     - high
     - The four arbitration rules: a lookup that lost wins next, and a drain
       above the mark beats only a single lookup that has not waited.
     - ``conflicts`` run, and the latency assertion in every run
   * - DR-3
     - A lookup queued behind one that waited returns a cycle late although
       it met no conflict of its own.
     - medium
     - The latency rule counts waits of the lookup and of those ahead of it.
       lookup_latency_cycles counts only lookups with no such wait.
     - ``conflicts`` run, latency assertion, the goal on
       lookup_latency_cycles
   * - DR-4
     - A mispredict moves the alloc pointer back, so a late mispredict with a
       stale tag names a new, live entry.
     - medium
     - Stale tags are not recognised. The branch unit never names a squashed
       entry (bench assertion). A tag that names no speculative entry is
       ignored and sets BAD_MP_TAG.
     - ``mispredict`` and ``limits`` runs (free, retired and reused tags,
       error bits read over AHB-Lite)
   * - DR-5
     - At depth 48 a slot of 50 passes a circular range check. A retirement
       of two with one speculative entry retires a free slot.
     - high
     - A tag with a slot of D or more, or naming no speculative entry, is
       ignored. Retirement is clamped. Both set sticky error bits.
     - ``limits`` run, and the depth sweep script at 48, 64 and 80
   * - DR-6
     - ``rst_n`` falls during the wait states of an access, and the slave
       waits for ever.
     - high
     - A core-ready bit crosses to the fabric side. The slave answers ERROR
       while it is low and ends a waiting access with ERROR when it falls.
     - ``core_reset`` run
   * - DR-7
     - With a synchronizer on the fabric reset, the first access after its
       release meets registers still in reset.
     - high
     - ``ahb_hresetn`` is used directly as a synchronous reset and timed as
       an AHB-Lite input.
     - ``fabric_reset`` run (access in the first hclk cycle after release)
   * - DR-8
     - A fabric reset clears the bridge's held fields while the core side
       samples them.
     - medium
     - The held fields have no reset and load only when a new request rises
       while the acknowledgement is low.
     - RTL assertion on the held fields, ``fabric_reset`` run
   * - DR-9
     - The one-cycle overlay search needs about 1,140 ps in RVT against
       about 900 ps available.
     - critical
     - LVT base, SLVT only where repair needs it within the 25% cap, six
       copies of the search index beside the entries, depth 48 as the
       fallback. The planned fence at 75% local density was dropped after
       it left a third of the die over the routing capacity.
     - Placement runs r01 to r09 and routed run r12, with the hit-register
       slack and SLVT share
   * - DR-10
     - A west pin at 44 um lies inside bank 0 after the shrink raises the
       macro row by 4.32 um.
     - high
     - East and west pins lie in the upper 20 um of their edges, at least
       5 um above the shrunk macro row.
     - Floorplan check in CI on both outlines, and the pin comparison
   * - DR-11
     - The size ceiling of 100,000 cells with the factor 1.5 admits 150,000.
     - high
     - Not adopted. Synthesis settings alone move the count by half. The size
       is held by choosing OVERLAY_DEPTH at the first synthesis.
     - Cell counts at synthesis and placement in the runs table
   * - DR-12
     - Adding 2.5 mW per SRAM to the view's own 2.55 mW counts it twice.
     - medium
     - No figure is added. SRAM clock pins are never gated.
     - Sign-off power and IR checks
   * - DR-13
     - A throughput minimum of 5.94 passes a design that stalls every port
       one cycle in a hundred.
     - medium
     - The goal is 6.0, measured after the queue has filled.
     - A planted fault that stalls the ports one cycle in a hundred must
       fail the goal
   * - DR-14
     - If port 1's tag depended on ``up0_valid``, an input-to-output path of
       226 ps would cross the north edge.
     - medium
     - Port 1 carries an update only with port 0, so both tags come from
       registers.
     - Bench assertion that ``up1_valid`` implies ``up0_valid``, and the
       timing report (no input-to-``up1_tag`` path)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-15
     - Above the mark, both pipes keep looking up rows in the bank of the
       oldest retired entry. Each cycle one lookup has waited and wins by
       rule 1, so the drain never wins, the queue fills and the update
       readies stay low for as long as the lookups go on.
     - high
     - Drain hold: when drain 0 has gone ungranted for two cycles above the
       mark, ``lk1_req_ready`` is held low until it is granted. Pipe 1
       empties and the drain then beats a new lookup 0 by rule 3.
     - ``conflicts`` run (two streams on the drain's bank), pipeline model
   * - DR-16
     - With separate update readies, one free slot accepts A on port 0 while
       B waits on port 1. The predictor then offers C on port 0, and C is
       allocated ahead of the older B.
     - high
     - Both readies come from one register, set when at least two slots are
       free, so a pair is taken together or not at all.
     - ``limits`` run (full queue), update-pair assertion, random runs
   * - DR-17
     - A two-bit epoch wraps after four mispredicts accepted before the
       first redirect reaches the predictor, and a wrong-path update is
       admitted.
     - high
     - The epoch is $clog2(D + 1) bits. While the predictor lags, no entry is
       allocated and each mispredict names an older entry, so at most D can
       come before it catches up.
     - ``mispredict`` run (five mispredicts before the redirect), ports model
   * - DR-18
     - A stale update on port 0 beside a current one on port 1: port 0's is
       dropped and port 1's would take tag P+1 while slot P stays empty.
     - medium
     - Port 1 is allocated only when port 0 is allocated in the same cycle.
       The predictor must give both updates of a cycle the same epoch
       (bench assertion).
     - ``mispredict`` run (stale update held on port 0), epoch assertion
   * - DR-19
     - A one-cycle fabric reset during an access, then an access in the first
       hclk cycle after: the old acknowledgement completes the new access and
       the handshake runs one behind, returning old read data.
     - high
     - After a fabric reset the slave keeps the bridge request low for six
       hclk cycles, so an old acknowledgement has risen and fallen first.
     - ``fabric_reset`` run (one-cycle reset mid-access)

Model checking
--------------

The overlay's ordering rules were model-checked at three entries and two
banks (see ``model/README.rst``). Two faults of the specification were found
and fixed, and each counterexample became a testbench case.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-20
     - Two branches of one fetch block mispredict, the younger first, and
       both name the same entry. The bound of D mispredicts before the
       predictor catches up no longer holds, and at three entries the epoch
       of $clog2(D + 1) bits wraps and admits a wrong-path update.
     - high
     - An entry is named at most once per branch of its fetch block (four).
       The epoch is $clog2(4D + 1) bits, 9 at D = 66.
     - Ports model (``tests/cases/model_epoch_wrap.txt``), ``mispredicts``
       run
   * - DR-21
     - With HWM at D - 1 or more, the queue can hold D - 1 entries with the
       update readies low while the block is not above the mark. A lookup
       stream on drain 0's bank then keeps it from draining for good, since
       the drain hold acts only above the mark.
     - medium
     - HWM stores at most D - 2, so the block is above the mark whenever the
       update readies are low.
     - Pipeline model (``tests/cases/model_mark_starve.txt``), ``limits``
       run (HWM write clamped)

Closure and the shrunk outline
------------------------------

These findings came from reading the runs of the closing layouts. Each is in
a run record of ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-22
     - The ECO stage read the parasitics of an earlier sign-off run when
       their file was newer than the routed database, so a clean build made
       a different layout from the one signed off.
     - high
     - The ECO stage extracts the routed layout itself and repairs with a
       setup margin of 2 ps, sized from a comparison of both extractions
       endpoint by endpoint.
     - Run records r14 and r15, ``scripts/slack_correlation.py``
   * - DR-23
     - The shrink strip of 4.86 um is no multiple of the 0.048 um M4 pitch.
       East and west pins that keep their place on the chip then sit off the
       shrunk block's M4 tracks, where ASAP7 allows no wire (121 routing
       violations).
     - high
     - The shrunk block's M4 tracks lie on the chip's grid, and its banks
       are raised by 0.036 um so that their M4 pins stay on track.
     - Floorplan check (every port and bank pin on its tracks), run
       records s00 and s01
   * - DR-24
     - The timing models' clock-to-output arcs leave out the 5% derates,
       because the router's model writer times them (and its clock tree arcs)
       without derates, whatever the derates name. At SS release 1.0's model
       reads an output 11 to 31 ps early on its late arcs and 11 to 30 ps
       late on its early ones, and its hold arcs fall up to 10.4 ps short
       at five ``lk0_req_addr`` inputs. The read-back timed the block's
       outputs without derate, and so agreed with the error.
     - high
     - ``scripts/views/model.tcl`` keeps the router's cell and pins and
       times every arc of the ports, the clock tree arcs and ``rst_n``'s
       checks in the block with its derates, at the slews and loads of the
       router's tables (``tools/timing_model.tcl`` says why). The guide no
       longer asks for a correction at the top.
     - ``make views`` comparison (DR-28), which must fail on release 1.0's
       model, written into ``views/work/lht_ss_router.lib``, with its late
       clock-to-output arcs optimistic
   * - DR-25
     - The M8 supply straps of ``lht_shrink`` are built from its own south
       edge, so they lie 4.86 um higher on the chip than lht's, while the
       signal pins keep their places.
     - low
     - None. The integration guide states it, because a top grid joins the
       two outlines' M8 straps at different heights.
     - Integration guide, section on supplies
   * - DR-26
     - A bridge that serves a request already high when the core becomes
       ready shows only if that request outlives a core reset, which needs
       ``hclk`` stopped during a waiting access. AHB-Lite allows no such
       stop.
     - low
     - None in the design. The bench stops ``hclk`` to test the rule of the
       specification, and its notes say that under the protocol the fault
       is not visible.
     - ``core_reset`` run (stranded write)
   * - DR-27
     - The timing models give ``rst_n`` a setup of about 530 ps to ``clk``
       at SS, from paths behind the synchronizer that the constraints take
       as false, and no recovery or removal, and the guide asked the chip to
       treat ``rst_n`` as asynchronous by hand.
     - medium
     - ``rst_n`` has ``recovery_rising`` and ``removal_rising`` arcs to
       ``clk`` and no other: the checks of the two ``DFFASRHQNx1`` flops of
       ``u_reset_sync`` on its rise, timed in the block with derates. The
       guide says what they ask and when the chip may declare them false.
     - ``make views`` comparison, which requires both arcs at ``rst_n`` at
       every corner
   * - DR-28
     - The read-back compared only the setup and late clock-to-output of the
       two worst ports of six groups, without ``lk1_``, ``up1_`` and
       ``rst_n``, against outputs timed without derate, and allowed 2 ps
       either way. An arc up to 2 ps optimistic, and any hold, early
       clock-to-output or ``rst_n`` arc, passed unseen.
     - medium
     - Every arc of every port, late and early, at SS, TT and FF, against
       the block timed with its derates as the model is used. The model may
       be pessimistic by 0 to 2 ps and never optimistic. The comparison must
       fail on the fast model against the slow block and on release 1.0's
       model.
     - ``make views`` (``views/compare_<corner>.txt``,
       ``views/logs/compare_bad.log`` and ``compare_underated.log``)
   * - DR-29
     - OpenSTA passes no rising edge through an ASAP7 clock gate held open
       (``scan_en`` at 1 in shift mode): the gate's fall-only conditional
       arc then has its condition at 1 and turns the unconditional arc off.
       Read alone, ``lht_shift.sdc`` left the registers behind the 66
       overlay gates, and the port budgets' reference register, without a
       clock, and gave a worst setup of 5,356 ps against 5,163 ps in the
       router.
     - high
     - The view writer sets the held gate enables don't-care
       (``set_logic_dc``) in the shift view. The read-back compares each
       mode's view, setup at SS and hold at FF, with the block's own timing
       at the ten worst endpoints of each clock, within 2 ps, and corrects
       at FF for the reference register, which ``at_mean_arrival`` picks at
       each corner anew.
     - ``make views`` read-back (``compare_sdc_<mode>_<corner>.txt``),
       which must fail on the functional view without its first
       ``set_max_delay``
   * - DR-30
     - The README named release 1.0 by a tag, ``v1.0``, that the repository
       does not hold, so a clone could not find the release by that name.
     - low
     - Each release is named by the commit that it was built from, in the
       README and in the run records.
     - README, section Status, and the record of each release run
   * - DR-31
     - Every stage script repeated the reading of the libraries, the design
       and the constraints, and the floorplan check tested "on its track"
       twice, in two styles. The damaged copy of the floorplan check reached
       neither track test in ``lht_shrink``, because the moved west pin
       still lands on a track there.
     - low
     - One procedure (``flow/lib/read_design.tcl``) reads each stage's
       design, and one procedure tests every pin against its tracks. The
       damaged copy also raises a bank by one database unit. Both final
       DEF files were rebuilt byte for byte the same.
     - Floorplan check of ``make ci`` (good and damaged copies), and the
       checksums of the final DEF files in the record of release 1.0.1

Occupancy peak register
-----------------------

The plan of the late change that adds PEAK was reviewed against the
specification and the plan alone. Each finding is fixed in the plan's
section on the next stepping, and the layout rows are covered by the record
of run p01, the first layout run of ``lht_shrink_peak``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-32
     - The plan gives each ``occupancy_q`` bit a buffer beside its flop to
       keep the comparator's long wire off the overlay paths, but no layout
       step adds one, and the new-cell area leaves them out.
     - medium
     - The ECO placement places a ``BUFx2`` beside each of the 7 flops and
       moves the comparator's load onto it. In p01 the cells added besides
       the spares are 138: 107 gates of the cones, 9 inverters and 3 other
       cells of repair, the 8 flops of PEAK, the 7 buffers and 4 tie cells
       of the retired cells.
     - Run p01: the 7 buffers in the ECO placement's log, and the ``slack``
       check (+11.1 ps at SS against +9.4 ps in s03). The slack of the
       ``occupancy_q`` paths alone was not compared.
   * - DR-33
     - The spare-group rule was evaluated on the closing layout, before the
       new cells fill 95% of the free area within 5 um of the unit. The
       grid point at column 0 and row 2 then loses its margin, and the
       figures of 50 groups and a 27.1 um reach go stale.
     - low
     - The rule is applied after the new cells are placed, and the script
       logs every grid point left out, the groups placed and the farthest
       flop from a group. In p01, 50 of the 56 points hold a group (the
       other six lie on banks, and column 0, row 2 keeps its group): 740
       cells, 72.9 um2, every flop within 27.1 um.
     - Run p01 (``spares:`` lines of the ECO placement's log)
   * - DR-34
     - Repair adds and resizes cells after the only routing step, so their
       nets would be left unrouted.
     - low
     - The layout runs through the flow's own routing and ECO stages. The
       routed repair routes and extracts each of its rounds again, and the
       ECO stage then routes every net left without wires and counts the
       routing violations left, which must be none.
     - Run p01 (no net without wires after repair, no routing violation
       left), sign-off ``routing`` check
   * - DR-35
     - No read reaches the cycle after a write, and a design that compares
       the write cycle's occupancy reads the same as one whose write landed
       an edge earlier, so the bench could not tell it from a correct one.
     - low
     - The sentence on a read in the cycle after the write is dropped. The
       bench times a write of CTRL by the lookup readies and repeats the
       access to PEAK when both clocks are in the same phase again, so the
       write lands at a known edge while the queue drains.
     - ``peak`` run (pinned write edge), ``make bench-peak``
   * - DR-36
     - The added sentence "PEAK is 0 while the core is in reset" is false
       for a synchronous reset, which clears PEAK only at a ``clk`` edge.
     - low
     - The specification says that PEAK is 0 from the first ``clk`` edge of
       a core reset and compares from the edge after the second
       synchronizer stage rises.
     - ``peak`` run (core reset alone in mid-traffic, and an access in the
       first ``hclk`` cycle after the release)
   * - DR-37
     - The utilization of 55% did not follow from the 8,858 um2 of cells
       in 13,361 um2 of rows, which is 66%.
     - low
     - The plan gives both: 66% of the rows is placed, and 55% is the
       plan's definition, 7,706 um2 over the 14,013 um2 of core outside
       the macros.
     - Plan, section Next stepping, subsection Spare cells (figures read
       from the closing layout of s03 by ``scripts/eco_room.tcl``)
   * - DR-38
     - The partial sign-off run before the whole run left out the faults
       group and gave no output folder, so the planted stall fault was first
       tried in the whole run.
     - low
     - Sign-off's checks are run on each layout with ``--only`` and an
       output folder of their own, ``faults`` among them, before a whole
       run. The whole run is made by ``make signoff-peak``, one at a time.
     - Run p01 (``faults`` passed, and the workload run of the patched
       bench caught the planted stall)

Metal revision of the peak outline
----------------------------------

The plan of the metal revision (plan, section Metal revision of the peak
outline) was reviewed against the specification of release 1.1, the limits
and that plan alone, before the layout and its records were final. The
review checked the logic table over all 1,024 values of address bits 11:2
and the join against the patched ``legal`` term over every size and ready
value, with no mismatch. Run m01 is the first layout of
``lht_shrink_peak_metal`` (``runs/metal.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-39
     - The peak layout is missing and make rebuilds it. A rebuild that
       differs in any cell would give a metal revision that does not fit
       the base layers already on the wafers, and no step would notice.
     - high
     - The routing stage stops unless the start DEF has the hash of release
       1.1's peak layout, kept in ``flow/lht_shrink_peak_metal/start.sha256``.
     - ``make signoff-metal`` (the start check, and ``metal-start-bad``,
       which must fail on the layout of ``lht_shrink``); the frozen check's
       base layers against that start
   * - DR-40
     - The router moves held wires aside to reach spare pins, and a moved
       wire with a via above M4 changes an upper mask although the changed
       nets stay on M2 to M4.
     - medium
     - Held wires that reach into the box around every pin of the changed
       nets (2 um wider) are fixed for the routing run, groups whose tie is
       wired above M4 are not used, and the plan says which masks change
       (M1 to M4 and V1 to V3, M1 for the router's pin access).
     - The frozen check of run m01 (layers V4 to Pad unchanged,
       ``nets_rerouted`` 23), and DRC, antenna and LVS of the same run
   * - DR-41
     - Setup on the new address paths (input delay up to 1,250 ps, two hold
       cells, about 40 um to the group and back, eight gate levels, two more
       hold cells) is not given, and no buffer can be added.
     - medium
     - The plan names the tap (the input buffer's output, behind the hold
       cells), and the record gives setup and hold of each clock before and
       after the change.
     - Run m01 (``hclk`` setup at SS +433.1 ps against +657.3 ps on the
       start, flow extraction), and the sign-off slack check
   * - DR-42
     - The size net and the tie are routed again, and each address net gains
       a branch, which can change hold or slew on existing endpoints.
     - medium
     - None beyond timing every endpoint: a metal-only change can only
       reroute, so the whole design is timed again at every corner.
     - Run m01 (hold at FF of each clock against the start, and the
       sign-off slack, electrical and corners checks)
   * - DR-43
     - The expected failing points of the start netlist's proof come from
       the plan, not the netlist, and the gate table gives no pin names,
       on which the AOI21's function depends.
     - low
     - The table names every pin, and the script reports each join pin.
       The failing points are those the proof finds, which the check
       compares with the changed registers in both directions.
     - ``make equiv`` with ``CONFIG=lht_shrink_peak_metal``: the ECO
       netlist passes, and the peak outline's fails on exactly
       ``ahb_hresp`` and ``waiting``; the check must fail when one of them
       may not differ and when a register that agrees is required to differ
   * - DR-44
     - On a group whose tie drives high the patch takes every offset below
       0x100 as mapped and ignores the size.
     - low
     - The netlist script stops unless the group's tie is driven by one
       TIELO cell.
     - ``metal-tie-bad`` in CI (a start whose ties drive high must be
       refused)
   * - DR-45
     - 23 rerouted nets is the least the patch can give, not a bound, if
       held nets may move, and the plan's "one connection is cut" was
       loose.
     - low
     - ``nets_rerouted`` at most 23 is a goal of the sign-off configuration
       with the four cell counts at 0, and the plan counts the 23 cut
       connections.
     - The goals check of the whole sign-off run of the metal revision
   * - DR-46
     - The plan called the default branch unreachable because address bits
       9:3 are 0, which word 7 also satisfies, and excluded compare
       mutants by location.
     - medium
     - The rule is now that the access address is at most 6 at every
       core-side access, and a survivor is listed only after the whole
       bench has run and only where that rule shows no input reaches it.
     - ``make bench-metal`` (30 of 30 and 20 of 20 mutants caught; lines
       430 of 431 and branches 222 of 223, the one miss being the read
       mux's default branch, which no input reaches)
   * - DR-47
     - The read data during the ERROR response is not stated, and it now
       holds the last read data where release 1.1 returned 0.
     - low
     - The specification patch states it: the data of the last OKAY access,
       or 0 after a fabric reset.
     - The ``registers`` run of the patched bench, whose unmapped-offset
       cases also run alone as ``+test=unmapped``
   * - DR-48
     - The specification still says that other offsets read 0 with OKAY,
       lists two causes of ERROR, and says an access after a fabric reset is
       held in wait states.
     - medium
     - The specification patch changes sections AHB-Lite slave, Control
       registers and Resets, with the outcome where the cases meet.
     - ``make bench-metal`` (the bench and model follow the patched text)
   * - DR-49
     - No test is named for IDLE and BUSY at unmapped offsets, for the
       bridge staying idle, for accesses back to back, or for the first
       cycles after each reset.
     - medium
     - The patched bench gains these cases at the end of its ``registers``
       run, since the bench already has the twelve runs that sign-off
       allows. The bench cannot look inside the slave, so its monitor
       requires each refused access to end exactly two cycles after its
       address phase, which a request crossing the bridge would lengthen.
     - The ``registers`` run of the patched bench (``make bench-metal``),
       and the proof of the ECO netlist against the patched RTL
   * - DR-50
     - Scan patterns made for release 1.1 capture a different HRESP and
       ``waiting`` value on the metal revision, and no pattern targets the
       new gates.
     - medium
     - The project makes no test patterns. The integration guide says that
       the patterns must be made again from the metal revision's netlist.
     - Open (integration guide, section on the metal revision)

Review of release 1.1
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-51
     - The timing models take the block's timing from the router's timer,
       which at about 400 setup and hold arcs asks 1 to 31 ps more than
       OpenSTA with the handed-off netlist and SPEF, and at 17 arcs up to
       0.16 ps less, so the chip loses margin at those ports.
     - high
     - Every arc of the models, and the block's side of the comparison, is
       timed in OpenSTA from the handed-off netlist, the corner's SPEF and
       the functional constraints with the block's derates; the router's
       model gives only the cell, pins, capacitances, limits, output slews,
       minimum periods and pulse widths. The comparison stays at 0 to 2 ps
       pessimistic and must fail on a damaged SS model (one hold 0.5 ps
       optimistic, one setup missing) at exactly those two arcs. The first
       release 1.2 run (c08e70b) still had the router-timed arcs, whose
       early clock-to-output arcs were up to 2.9 ps (lht) and 9.1 ps
       (lht_shrink) optimistic against OpenSTA. The release 1.2 run of
       ba401a4 made all four outlines' views the new way, and so did that
       of f6a0d7e.
     - The views' read-back of each outline (``make views``), run by
       ``make signoff``: in the release 1.2 runs of ba401a4 and f6a0d7e, 0
       of 2,574 arcs off at SS, TT and FF for each outline, and the damaged
       model failed at exactly its two arcs
   * - DR-52
     - ``make signoff-peak`` alone failed where ``lht_shrink`` had not been
       built, since its start layout had no rule.
     - low
     - The peak and metal outlines build their start layouts when they are
       missing.
     - ``make signoff`` from an empty build folder
   * - DR-53
     - The README gave the peak outline's utilization as not measured.
     - low
     - ``make utilization`` measures it by the plan's definition on the
       netlist that the outline implements.
     - ``make signoff-peak`` (55.1%)
   * - DR-54
     - With a fourth outline, a release run in a row would take about four
       and a half hours.
     - low
     - ``make signoff`` builds the layouts in order at the thread count of
       release 1.1 and judges each beside the next builds, two judgements
       at most side by side. Once the models were timed in OpenSTA (DR-51),
       which takes about 12 minutes a corner, the views moved to a lane of
       their own beside the judgements, with the three corners side by
       side, since no judgement reads them.
     - The release 1.2 runs: 216 minutes for c08e70b, 174 minutes for
       ba401a4 with the views in their own lane, and 198 minutes for
       f6a0d7e with CI beside it for its first 97 minutes (README)
   * - DR-55
     - CI, which should stay near 20 minutes with the fourth outline, took
       43 minutes beside a release run (commit f6a0d7e): its flows lane ran
       each outline's early sign-off (7 to 12 minutes each) and the peak
       proofs before the next outline's placement.
     - low
     - Each outline is placed as soon as the one it starts from is placed;
       the early sign-offs run beside the flow, the peak proofs start once
       lht is synthesized, and the metal ECO netlist once the peak ECO is
       placed. The synthesis rule names ``synth.sdc`` as its second output,
       which the parallel make needs before the floorplan (the first try
       stopped there with no rule for it).
     - CI of commit ac14564: 12 minutes on an idle machine, 27 beside a
       release run (README, Using the repository)

Review of release 1.2
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-56
     - The README had grown long. Its Status section traced the reruns of
       release 1.2 (c08e70b, ba401a4, f6a0d7e), and what was closed stood in
       one long sentence, so a reader could not find what is signed off.
     - low
     - The README keeps to what the design is, the picture, the targets
       table, what each release signs off by commit and run, and what is
       open. The history of the runs stands in the run records.
     - The README of release 1.3
   * - DR-57
     - The metal netlist script kept ``spare_c00_r3_nand2_2`` out by a hand
       list and named the wrong blocker (an M3 jog). Another start layout,
       or another cell blocked by held wires, would pass unnoticed.
     - medium
     - A query leaves out a spare cell when held M1, V1 and M2 shapes block
       every access point of one of its pins, or leave two of its pins on
       one M2 track less than 0.092 um apart. On the peak layout it leaves
       out ``nand2_2``, whose B and Y pins the held nets ``net18764``,
       ``_20560_``, ``_20397_`` and ``_20390_`` keep to one track, and the
       script still takes ``spare_c01_r3`` with the same 11 cells.
     - ``make metal-spares`` against the expected group and cells, in
       ``make signoff-metal`` on the peak layout and in CI on the peak
       outline's CI placement, with a start whose inverters held wires
       block, on which it must fail. The rebuilt metal layout is DEF
       dce9667d, as released (``runs/metal.rst``)
   * - DR-58
     - The metal revision's SLVT share and its floorplan, pins-on-track and
       scan-target check were never run on its final layout. Run there, the
       check failed on its configuration with 126 misses.
     - low
     - The check takes the metal revision as the peak outline (the 8 PEAK
       flops of chain 3 and the spare flops counted apart), and
       ``make signoff-metal`` runs both checks on its final layout.
     - ``make signoff-metal``: SLVT 6.0%, the check passes, and a damaged
       copy fails with 11 misses (``runs/metal.rst``)
   * - DR-59
     - The integration guide gave the spares left after the metal revision
       only as totals, so a fix could be planned on one of the 34 free
       cells whose pins held wires block.
     - low
     - A table by group (centre, tie layer, usable cells by kind, cells left
       out), made by ``scripts/spare_table.tcl`` from the metal revision's
       final layout.
     - ``make spare-table CONFIG=lht_shrink_peak_metal`` (integration guide,
       section on spare cells)

Review of the 1 GHz plan
------------------------

The plan's section Timing budget of the 1 GHz grade was reviewed against
the specification and the grade's limits alone, after runs f01 and f02 had
been laid out, with cases worked through its budgets at SS and FF. The RTL
change that the section weighs for the pointers and counts was not made,
so the findings on it stand as conditions for any later change.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-60
     - The RTL change's gain of about +100 ps holds for the registered accept
       flag alone. The mispredict versions of the pointers and counts still
       add and compare ``mp_tag`` modulo 132 in the same cycle, and the drain
       staging keeps about 112 ps for its compare and select after its fixed
       port, buffer and wire terms.
     - high
     - Time the mispredict versions before adopting the change, precompute
       the terms that do not depend on the tag a cycle ahead, and state each
       family's figure as the worst of the flag and the versions.
     - Not covered: the change was not made. The grade's runs keep the
       released logic (``runs/fast.rst``)
   * - DR-61
     - Every reader of a doubled register would pay a select (about 33 ps)
       and the accept flag's fanout to about 200 more selects. On the
       section's own figures the tightest reader, ``retire_q`` to
       ``d1_valid_q``, would go from +56.6 ps to between -15 and -99 ps, and
       the section gives that family elsewhere as +4.6 ps.
     - high
     - Copy the accept flag so that no copy drives more than about 20
       selects, place each select beside its reader, and reconcile the two
       figures.
     - Not covered: the change was not made
   * - DR-62
     - The change would route ``bu_inflight``, ``bu_oldest_tag``,
       ``up0_tag`` and ``up1_tag`` through a select, while the specification
       drives every output from a register. ``up0_ready`` and ``up1_ready``
       are missing from the section's list.
     - medium
     - Keep output registers fed from the next-state logic.
     - Not covered: the change was not made
   * - DR-63
     - The clock-gate remedy's +35 ps holds for the five ICGx8DC gates
       alone. The other gates gain only from the tree, and a gate stays about
       100 ps ahead of the mean arrival even one level lower.
     - high
     - Swap every gate to the SLVT gate of its drive after the tree, build
       the tree of SLVT buffers and drive the entries' branches at full
       strength. Cloning gates and cutting the buffer behind each gate were
       tried and lost.
     - Runs f02 and f05 and the tree experiments of ``runs/fast.rst``; the
       gate enables remain the worst paths, and the grade misses
   * - DR-64
     - The expected gains add worst-path figures to an OpenSTA baseline that
       reads 6 to 8 ps better than the flow on the same layout, so the
       family figures are optimistic.
     - medium
     - Judge each change by the family's worst endpoint in the flow and in
       sign-off.
     - The run table of ``runs/fast.rst``, which gives the flow's and
       sign-off's figures of each run
   * - DR-65
     - The stage aims contradict the records. f01 lost 63 ps from placement
       to its final layout and 23 ps from the tree, so a placement at -50 ps
       cannot reach +30 ps before detailed routing.
     - medium
     - Aim at the tree rather than at placement, where the port budgets
       first count from the mean arrival, and read the families there.
     - Runs f02 to f05 (``runs/fast.rst``): the tree stage is where each
       change was judged
   * - DR-66
     - The skew remedies rest on hold at FF from release 1.2 and on FF clock
       delays of 0.56 of SS. At one to one, moving the pointer registers 53
       ps later would break their hold by 17 ps.
     - medium
     - Clock late only the registers whose launched paths keep the time,
       by at most 40 ps at SS, and repair hold after the tree at both
       corners.
     - Sign-off on f05: hold passes at SS, TT and FF in both modes (+4.4 ps
       at FF), but 22 port registers stand up to 59.0 ps after the mean, over
       the 50 ps limit, and 18 clock pins behind the skew buffers see 67.5 ps
       of slew at TT. Both stand in ``signoff/pending``
   * - DR-67
     - The section says the budgets count from the mean arrival, while the
       constraints name the register nearest the mean, whose derated late
       arrival lies about 20 ps after it.
     - medium
     - None in the project: the reference comes from the sign-off command's
       own procedure, which the constraints use as the specification's limits
       require. The section states the term that this costs.
     - The plan's section (clock term of about 39 ps)
   * - DR-68
     - ``scan_en`` and ``scan_mode`` in functional mode, the ``hclk``
       domain with its 75 ps hold uncertainty, the crossings and the output
       budgets are not budgeted in the section.
     - medium
     - ``scan_en`` and ``scan_mode`` are held at 0 by case analysis in
       functional mode, so they have no functional path. The ``hclk``
       domain, outputs and crossings keep the constraints of the 900 MHz
       grade.
     - Sign-off's slack, crossings and constraints checks on f02 and f05,
       which pass but for setup at SS
   * - DR-69
     - The routing argument is qualitative: 25.7% of the die asks for more
       than detailed routing can give, against 17.8% in lht_shrink.
     - low
     - Route the grade and read the congestion and the router's violations.
     - f02 and f05 routed with no overflow, the ECO stage left no violation,
       and sign-off's DRC and LVS of f05 are clean (``runs/fast.rst``)
   * - DR-70
     - The 3% IR drop is not addressed, although current grows with the
       clock and the SLVT share.
     - low
     - Judge it on the grade's layout at 1 GHz.
     - Sign-off's IR drop on f05: 1.14% (8.0 mV) at 36.5 mW
   * - DR-71
     - The section's figures mix conventions (a 45 ps data derate in one
       row and not in others, the worst enable on an ICGx8DC called SLVT,
       two hold figures of ``retire_q``).
     - low
     - Use one convention and correct the text.
     - The section as released: the hold figure of ``retire_q`` is given
       once, and the worst enable's gate is named by its cell. The
       register-to-register row keeps the derate term of the 900 MHz table
   * - DR-72
     - The SRAMs' early clock of about 50 ps is not delivered in the grade's
       tree (at most 19 ps), and the SRAMs' setup takes the 10% derate.
     - low
     - Judge the drain into the SRAM pins at sign-off.
     - Sign-off's slack on f02 and f05; the drain family passes
