.. ===========================================================================
.. design_review.rst
.. Design review findings and the runs that cover them
.. ===========================================================================

==========================
Hornworm-TFO design review
==========================

The faults found in the design reviews are listed in the following table, one
row per finding. Rows DR-1 to DR-10 come from the review of the plan, rows
R2-1 to R2-6 from the review of the plan as fixed, rows NR-1 to NR-4 from the
review of the plan for the narrowed revision, rows CR-1 to CR-4 from the
review of the plan for release 1.1's core_clk structure, and rows SR-1 to SR-5
from the review of the plan for release 1.2's scan chains. Each row gives the
failing case, its severity, the fix and the test or run that covers it. A row
stays open until its run has landed and passes. A row marked as passing on the
RTL has its bench run passing in simulation of the RTL. In the release run
(release_01, commit 6f766aa) the sign-off command's gatesim check also ran all
twelve bench runs on the top's synthesized and routed netlists of both
revisions, each from four starting register states (three seeds and all ones),
and all passed. Section numbers refer to the documents Hornworm-TFO
specification and Hornworm-TFO interface.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 20 10

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - One instance serves four carriers, and the user table swaps at the
       slot strobe. Each carrier's packet overwrites the one inactive bank,
       so at the next strobe carriers A to C run on carrier D's users, N_ID,
       l0, l1 and size. With one carrier, a strobe inside a pass swaps the
       table under it, and a tim reset across a strobe loses the swap.
     - high
     - A packet configures the slot that follows it on the stream. It writes
       the inactive bank and header set, which swap when its last beat is
       accepted. Strobes drive only the air-time counters (interface,
       section 3.4).
     - Bench run ``carriers``: four carriers interleaved with different
       users, N_ID, l0, l1 and sizes, strobes at random points and a tim
       reset during a packet.
     - bench run passes on the RTL
   * - DR-2
     - Power-up with ``rst_core_n`` low and no traffic. The partition gate
       enable (beat in flight or readout) is cleared by the reset, so no
       partition register sees a clock edge in reset, and ``cor_valid`` and
       ``out_valid`` are unknown after it. A core reset in mid pass 2 lets
       stale REs leave the east port later.
     - high
     - The gate enable includes the synchronized core reset, which reaches
       the partitions stretched to at least 16 cycles (specification,
       section 9.2).
     - Four-state reset simulation, with no control output unknown after
       reset. Bench run ``reset_core``: a core reset in a pass-2 gap with
       the gates closed, then a beat in the first cycle after the reset.
     - bench run and four-state simulation pass on the RTL (the simulation
       first found out_sop and out_eop unknown, fixed in the east skid)
   * - DR-3
     - 26,000 cells at 0.14 µm² fill 54% of the planned logic area at the
       first placement. Scan (+12%) and the clock tree and repair (+8 to
       24%) take the routed utilization to 65 to 75%, where routing was seen
       to fail,
       with the outline already frozen.
     - high
     - The first placement is sized near 42%, so that routing lands at 54%.
       Partitions are about 136 × 106 µm and the die about 362 × 227 µm. The
       outline is frozen only after the first full pass (specification,
       section 11). The first synthesis gives 27,741 cells in 3,302 µm² of
       standard cells, under the 3,640 µm² assumed.
     - Floorplan check of the routed partition, 54% within 3 points, in the
       first full pass.
     - pass: the partition sized for the measured growth of 9.2% routes at
       52.3% (part_full_05); the first pass reached 49.8% (part_full_01)
   * - DR-4
     - A partition abstract with M6 straps blocks M1 to M6, and M7 runs
       north-south, so 716 east-west nets (four 128-bit readouts and the NE
       and SE input buses) must pass a 12 µm channel of about 680 usable
       tracks.
     - high
     - Partitions route and carry supply on M1 to M5 only, with their supply
       pins on M5, and the top crosses them on M6 and M7. The re_* and acc_*
       pins are on the west edge, and the readout is 64 bits wide
       (specification, section 11.4).
     - Top global route without overflow, and the floorplan check of pin
       sides and routing layers.
     - passes: the top's global route has no edge over its tracks
       (top_full_01)
   * - DR-5
     - Synthesis at two lanes comes out above 26,000 cells and the design
       drops to one lane. The workload then measures 4 REs per cycle against
       the minimum of 8, a 273-PRB slot takes about 210,600 cycles and an
       instance serves two carriers.
     - medium
     - ``LANES`` stays at 2, and a missed cell estimate is corrected instead.
       The first synthesis gave 27,741 cells per partition, and the sizing
       was corrected (specification, section 2.2). The one-lane fallback is
       not implemented.
     - Bench run ``workload``, ``FIGURE sustained_re_per_cycle`` against its
       goal of 8.
     - bench run passes on the RTL
   * - DR-6
     - l0 = 2 and l1 = 11, a UE at +1,500 Hz (inter-symbol angle 173°) with
       15° rms noise. A third of the measurements wrap to near -180°, a
       filter of the divided step averages to about +480 Hz, and pass 2
       corrects with about 1 kHz of error.
     - medium
     - The innovation is the wrapped difference between the measured
       inter-symbol angle and D times the filtered step, divided and
       weighted only after that (specification, section 6.3).
     - Model check, and bench run ``filter``: a UE swept through the edge of
       the unambiguous range for D = 1, 5 and 9.
     - bench run passes on the RTL
   * - DR-7
     - UE number 17 is given to a new UE, whose first slot is filtered into
       the old UE's CFO (875 Hz of error for a 1 kHz step at a weight of
       1/8). A slot in which the UE does not transmit pulls the filter toward
       a random step.
     - medium
     - A restart bit in the user entry forces a load. A measurement below the
       magnitude floor leaves the history unchanged and is flagged in the
       report.
     - Bench run ``filter``: a UE number reused with and without the restart
       bit, and a zero-signal user.
     - bench run passes on the RTL
   * - DR-8
     - A carrier whose grid starts two resource blocks above common resource
       block 0. The generator starts at c(0), every despread value carries a
       random QPSK factor, and both angles come out as noise.
     - medium
     - N_start in the header, and a jump of 12 × N_start steps at each DMRS
       symbol (specification, section 5).
     - Bench run ``carriers``, with N_start of 0 and non-zero, against the
       model.
     - bench run passes on the RTL
   * - DR-9
     - Scaling for a 512-PRB user shifts each product by about 15 bits, so a
       one-PRB user at amplitude 64 rounds every lag-one product to zero and
       its TO angle is undefined.
     - medium
     - A shift per user from its PRB count, the same in all four partitions
       (specification, section 4.3).
     - Bench run ``scale``: a weak one-PRB user beside a strong 40-PRB user,
       against the model.
     - bench run passes on the RTL
   * - DR-10
     - About 1.5 to 2 W/mm² with bumps 50 µm apart and one source point per
       bump gave 2.7% at the top, over a 2.0% share, while a block's own
       drop was near 0.2%.
     - medium
     - The limit is split as 0.5% in the partition and 2.5% in the top. Each
       bump pad is fed as several points on the M9 straps under it, and the
       bump pitch is stated (specification, section 12).
     - Sign-off IR runs of the partition and the top.
     - passes: 0.32% in the partition (part_full_03) and 2.07% in the top
       (top_full_01)
   * - R2-1
     - Shifted products are floored before accumulation. The -0.5 LSB error
       of each adds up over a wide user, and a weak user with zero TO reads
       a lag angle of several degrees.
     - medium
     - Every product is rounded to nearest before accumulation
       (specification, section 4.4).
     - Model check, and bench run ``scale`` with a weak wide user at zero TO.
     - bench run passes on the RTL
   * - R2-2
     - A slot that arrives without a packet is despread with the previous
       slot's sequence (its slot number and DMRS symbols), and its estimates
       are wrong with no flag.
     - high
     - Every slot needs its own header. A reuse flag keeps the user entries
       and ignores the restart bits, and pass beats without a packet are
       dropped (interface, section 4).
     - Bench runs ``reuse`` and ``malformed``.
     - bench run passes on the RTL
   * - R2-3
     - A restart is lost, or noise is loaded, when the UE is silent in the
       slot that carries the restart.
     - medium
     - The restart clears ``hist_valid`` first. A silent UE leaves it clear,
       with a CFO correction of zero, and the next measurement above the
       floor loads.
     - Bench run ``filter``, with a restart while silent.
     - bench run passes on the RTL
   * - R2-4
     - The top's IR analysis carries no partition load, so its drop leaves
       out most of the current.
     - high
     - The top's IR run applies each partition's workload power at that
       partition's M5 supply pins and fails without it (specification,
       section 12).
     - Top IR run of the first full pass.
     - passes: the top's IR run draws each partition's 32.12 mW on its M5
       supply pins (top_full_01)
   * - R2-5
     - Corrected REs overflow 16 bits. A full-scale RE rotated onto an axis
       reaches about 46,340 and wraps to a negative value.
     - high
     - The rotator saturates to 16 bits after rounding (specification,
       section 7.2).
     - Bench run ``saturate``: REs of (30,000, 30,000) at phases near -45°.
     - bench run passes on the RTL
   * - R2-6
     - A reset of one domain leaves the air-time stamps wrong, and the
       reports do not show it.
     - medium
     - The header field air_load loads the slot count at the next slot
       strobe, and ``stamp_valid`` is cleared by either reset until then
       (interface, section 7).
     - Bench run ``reset_tim``.
     - bench run passes on the RTL
   * - NR-1
     - The narrowed floorplan is made by a revision argument to the base's
       floorplan script. A change in the order in which it makes rows,
       blockages or pins changes the base DEF, which is also the narrowed
       revision's ``[frozen]`` start, so the released base is no longer the
       layout that passed sign-off.
     - high
     - The base revision's RTL and scripts stay as they are. The narrowed
       revision is a script of its own on a copy of the base's routed
       database: die and core edge moved in by 30.888 µm, the strip's
       keep-out removed and the east pins moved to the new edge at the same
       y, then placement, clock tree and routing (specification, section
       11.5).
     - The ``[frozen]`` check of the narrowed revision's whole sign-off run,
       started from the base's routed top, and the base rebuilt by make to
       the same DEF.
     - closed: in the release run (release_01, commit 6f766aa) make
       rebuilt the base and then the narrowed revision by its own script on
       a copy of the base's routed top, and the narrowed revision's whole
       run (narrow_02) passed its ``[frozen]`` check, 5 of 5 items, started
       from the base's routed top of the same build, which passed its own
       whole run (top_full_06).
   * - NR-2
     - A west pin moved by one M4 track (0.048 µm) keeps its edge and order,
       so the ``[frozen]`` items ports, logic and pin_order all pass.
     - medium
     - ``[frozen]`` keeps pins as well, with the east port bits under
       ``except`` and the reason that they move to the new edge. The pin
       comparison checks every pin in database units.
     - The ``[frozen]`` check of the narrowed revision's sign-off run and
       ``make pin-compare``. ``make test-pin-compare`` holds the moved west
       pin as a case that must fail.
     - closed: in the release run (release_01) the ``[frozen]`` check of
       narrow_02 passed with only the 260 east port bits under ``except``,
       and the pin comparison passed with a largest difference of 0 dbu on
       every north, south and west pin and on the east pins' order, y,
       depth and pitch. The pins item failed on a copy of the base DEF with
       one west pin moved, and the pin test case fails, as both must
       (narrow_01).
   * - NR-3
     - The bump lattice is centred on the die, so a lattice made again for
       the narrowed die moves every bump by 15.444 µm. Kept in place, a
       16 µm pad centred at x = 350 µm spans 342 to 358 µm and crosses the
       new edge. Dropped, it leaves the east column fed from 50 µm further
       west, while the base top already takes 2.20% of its 2.5% share.
     - medium
     - Bumps keep their base coordinates. A pad is kept only if it lies
       wholly inside the narrowed die, and the kept pads are listed. The
       top's IR drop is run on the narrowed grid as soon as the grid is
       built, before routing.
     - The ``ir`` check of the narrowed revision's sign-off run.
     - closed: the kept pads are listed (VDD 35 of 40, VSS 35 of 35). The
       ``ir`` check of narrow_02 in the release run (release_01) passed, with
       the top at 2.20% against its 2.5% share and the partition at 0.37%
       (part_full_09). The sign-off command judges IR drop only on a routed
       layout, so the first reading on the narrowed grid was taken on the
       routed top before fill (narrow_01), not right after the grid was
       built.
   * - NR-4
     - The exit criteria ask for both revisions' partition and top
       databases, and the hand-off held GDS, LEF, Liberty, netlist, SPEF,
       SDC and pin orders only.
     - medium
     - ``make handoff`` also writes the routed databases of the partition,
       the base top and the narrowed top. One partition folder serves both
       revisions, as the integration notes state.
     - ``make handoff``, run on the released layouts of both revisions.
     - closed: make handoff wrote the three folders, each with its routed
       database, on the released layouts of release_01 (runs/release_01.rst,
       section 5).
   * - CR-1
     - Of release 1.0's 4,600 top hold buffers, the scan-link (423),
       input-port (1,592), SRAM-pin (321) and partition-pin (5) classes do
       not follow the clock tree's depth. They add up to 2,341, above an aim
       of half the count with no register-class buffer left. A cut of 100 ps
       at SS is about 56 ps at FF, which lowers an input port's hold need by
       about 3 ps, less than one hold buffer.
     - medium
     - The aim is set by class: the register class at most half of 1.0's
       2,259, the input-port class below 1.0's, and no class above its 1.0
       count. The input registers' leaves sit at the partitions' mean
       arrival or up to 25 ps before it.
     - ``make hold-classes`` on both revisions, before (clock_baseline_01)
       and after the change.
     - open, with the aim missed after the attempts of
       runs/clock_trials_01.rst and runs/clock_trials_02.rst: in release 1.1
       (run release_02) the register class is 1,302 on the base top (aim
       1,129) and 1,115 on the narrowed top (aim 974), the input-port class
       515 and 482, and the narrowed top holds 166 buffers from a partition
       against none in release 1.0. The narrowed top's figures are those of
       its layout made again after the fixes of its repairs (narrow_07);
       before them, with logic rebuilt, it held 961 of the register
       class. Trial 16 met the base top's register class (1,072)
       but raised the partition-pin class to 8 and the class from a
       partition to 70.
   * - CR-2
     - The integration notes give a core_clk latency of 474.0 ps (base) and
       435.4 ps (narrowed) at SS as the reference of every port budget. The
       new structure moves it by about 94 ps at SS and 53 ps at FF, so a chip
       closed on release 1.0 sees ``out_data`` change about 53 ps before its
       hold analysis expects.
     - medium
     - The insertion delay at SS, TT and FF of each revision is a changed
       interface figure. It is stated in the integration notes and carried
       by the hand-off timing models, and the release notes say that chip
       timing must be run again.
     - The hand-off timing models' clock tree paths compared with the
       integration notes, in the release record.
     - closed in release 1.1 (run release_02): the integration notes,
       section 3, state the mean core_clk arrival of both revisions at SS,
       TT and FF (365.3, 283.5 and 240.2 ps base; 368.7, 289.1 and
       247.3 ps narrowed); the core_clk clock tree paths of the hand-off
       timing models and the register means that each hand-off folder
       holds enclose them at every corner; the README and the integration
       notes say that chip timing must be run again with release 1.1's
       views.
   * - CR-3
     - The top's flow repaired hold to 5 ps. Sign-off has read up to 3 ps
       below the flow (top_full_03) and flat timing about 0.6 ps below the
       partition's model, so an endpoint repaired to +5.0 ps can read about
       +2 ps at sign-off and +1.4 ps flat with every check passing and the
       +5 ps hold aim missed.
     - low
     - The flow's hold margin covers those gaps on top of the aim: 9 ps at
       the top up to global routing, and 8 ps in the partition (5 ps and its
       own gap of up to 3 ps). The top is repaired once more on extracted
       wires after detailed routing, at 6 ps, which covers the model-to-flat
       gap alone. Each ps of margin cost about 70 hold buffers at the top's
       global routing (runs/clock_trials_01.rst).
     - Sign-off hold and flat hold at FF in both modes, on both revisions.
     - closed in release 1.1 (run release_02): sign-off hold at FF
       +8.3 ps (partition), +6.4 ps (base top) and +8.2 ps (narrowed top,
       narrow_07), flat hold at FF +9.2 ps and +8.6 ps in both modes. The
       narrowed top's first layout after the fix of its placement repair
       (narrow_05) read +4.7 and +3.3 ps and was not kept.
   * - CR-4
     - Balanced only within the 100 ps skew limit, with partitions at 382 to
       392 ps, the west column at 340 ps and the east column at 430 ps, flat
       skew is 90 ps and passes. The top's mean is then about 349 ps and the
       east port registers sit 81 ps from it, over the sign-off's 50 ps bar
       on registers of port paths. The east branch is long wire, so it
       drifts late from SS to FF. The partition's model gives only its
       minimum and maximum clock tree paths, and balancing to the maximum
       gave 126.9 ps of flat skew in the first top run.
     - medium
     - The leaves are balanced to the partitions' mean register arrival,
       which the partition's own run states beside its timing models, and
       not to the models' clock tree paths. The port registers' leaves lie
       within 25 ps of that mean at SS and at FF.
     - The sign-off clocks check (port skew) on both tops, and the flat skew
       check at SS and FF.
     - open, with the aim missed after the attempts of
       runs/clock_trials_02.rst: in release 1.1 (run release_02) flat skew
       passes (57.0 and 47.4 ps at SS) and the sign-off port skew passes
       the 50 ps bar, and the narrowed top's port registers lie within
       -17.3 to +21.6 ps of the mean, but the base top's east output
       registers lie up to 29.0 ps before it at SS, over the 25 ps of the
       fix. Trial 16 held them within 17.7 ps on both tops.
   * - SR-1
     - In release 1.1 the partition pin ``u_part_0/scan_in[0]`` is the port
       ``scan_in[0]`` in both the RTL and the netlist. A segment of
       west-column flip-flops placed ahead of the partition drives that pin
       from its last flip-flop, which holds functional state while
       ``scan_en`` is 0. The equivalence proof compares the partitions'
       inputs and finds the port's 1 against the flip-flop's 0. Gating the
       link with ``scan_en`` gives 0, which still differs. Every partition
       ``scan_in`` pin fed from a segment fails in the same way.
     - high
     - Segments stand only between a partition's ``scan_out`` pin and its
       chain's ``scan_out`` port. The partitions' ``scan_in`` pins stay
       driven straight from their ports, and the rewired ``scan_out`` ports
       are among the inserted ports that the proof does not compare with
       ``scan_en`` held at 0.
     - The sign-off command's ``equiv`` and ``rtl`` checks of both tops, and
       the scan shift simulation through every chain, in the release run of
       1.2.
     - closed in release 1.2 (run release_04): ``equiv`` and ``rtl`` pass on
       both tops with ``scan_en`` at 0 and the 20 scan_out ports left out,
       and the scan shift simulation passes on both revisions (20 chains,
       19,637 flip-flops, longest 1,034).
   * - SR-2
     - The plan spread the top's 6,357 core_clk registers over the chains,
       but the top's chains hold 3 × 2,116 = 6,348. The other 9 are
       synchronizer stages, which stay off the chains. A stitch that takes
       all 6,357 puts a scan multiplexer between synchronizer stages.
     - low
     - The top has 6,348 scan flip-flops. The stitch script picks members by
       query and leaves the synchronizer wrappers out, so the 19,628
       core_clk scan flip-flops come to about 1,033 on each of the 19
       chains.
     - The sign-off command's ``crossings`` check and the count of each
       chain from the chain trace, in the release run of 1.2.
     - closed in release 1.2 (run release_04): ``crossings`` passes on both
       tops, and the chain trace counts 6,357 top scan flip-flops, 6,348 of
       core_clk on chains 0 to 18 (1,033 or 1,034 flip-flops each) and the 9
       of chain 19 (tim_clk); no flip-flop of a synchronizer instance is in the
       trace's member list of either top.
   * - SR-3
     - The plan kept top nets off the partitions on M1 to M3 only. The
       partition's abstract blocks M1 to M5, and its M5 straps are supply
       pins, so a link from the centre channel to the east column across
       ``u_part_1`` on M4 or M5 would short to them, and a layer check
       written from the plan would pass it.
     - low
     - No top net runs over a partition below M6. A link that crosses a
       partition uses M6 east to west or M7 north to south.
     - The sign-off command's ``drc`` and ``lvs`` checks of both tops, and
       the floorplan check of routing layers, in the release run of 1.2.
     - closed in release 1.2 (run release_04): ``drc``, ``lvs`` and
       ``routing`` pass on both tops, and the own floorplan check passes on
       both (12 and 11 checks). The floorplan check's test of routed top
       wires over the partitions, added after the release run and run on its
       layouts, finds none on M1 to M5 on either top (runs/part_wires_01.rst).
   * - SR-4
     - The pin of chain 4 on its partition and the port ``scan_out[4]`` both
       lie near x = 296 µm. With its segment drawn from the centre channel
       and the east column, either the first or the last link runs at least
       86 µm, and the chain crosses its partition twice.
     - low
     - The west partitions' ``scan_out`` ports lie at x = 158 to 190 µm,
       beside the centre channel, so their segments take channel repeater
       flip-flops. The east partitions' segments take east-column
       flip-flops. The stitch counts them by query in the top's first
       placement (release 1.1's counts are in scan_baseline_01), and any
       balance is made up from the west column with longer links on M6 or
       M7.
     - The top's total scan wire against release 1.1's, in the release
       record of 1.2.
     - closed in release 1.2 (run release_04): the west partitions'
       segments hold 449 / 453 centre-channel flip-flops and the east
       partitions' 1,038 east-column ones (base / narrowed); links between
       top flip-flops are 18,731 / 19,511 µm against 14,157 / 17,423 µm in
       release 1.1, and the scan-only wire 3,079 / 3,474 µm against 2,037 /
       2,465 µm. The rise and its cause are reported in runs/release_04.rst,
       section 4.
   * - SR-5
     - The plan asked for the partition's files unchanged and every figure
       unchanged or better. The partition's GDS carries its write time, so
       its bytes differ from release 1.1's with no shape moved. The top is
       placed, clocked, repaired and routed again after stitching, so a
       figure that moves by 1 ps fails the aim while every limit passes.
     - low
     - The partition's netlist, DEF and parasitics must match release 1.1's
       byte for byte, and its GDS must match by an XOR of every layer.
       Release 1.2 meets every locked limit, every target and release 1.1's
       release bars, and its figures are reported against release 1.1's with
       the cause of any that worsens.
     - The comparison of the partition's files with release 1.1's in the
       release record of 1.2, and the release run of 1.2.
     - closed in release 1.2 (run release_04): the partition's netlist,
       DEF, parasitics, database, chain file and views equal release 1.1's
       byte for byte, its GDS equals by an XOR of 33 layers, and all three
       runs pass with the release bars and the record check.


The testbench has twelve runs: ``workload``, ``carriers``, ``reset_core``,
``reset_tim``, ``backpressure``, ``malformed``, ``one_user``, ``filter``,
``scale``, ``saturate``, ``reuse`` and ``wide``. All twelve pass on the RTL
in the sign-off command's bench check of both levels, which make ci runs (on
commit 6f766aa: 5 of 5 items of the partition, 16 of 16 of the top, the log
of ``wide`` ending in BENCH PASS). The run ``wide`` covers a 512-PRB carrier
with users above PRB 256, which reach the second PRB store, and UE numbers of
128 and more, with pass 2 cut short. No row above relies on it.
