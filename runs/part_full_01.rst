part_full_01: first full pass of the partition
==============================================

The partition tfo_part was taken from synthesis to GDS on the RTL of commit
a5b9dba (unchanged since 9aa3f0a) and signed off in full. Synthesis,
floorplan and placement were those of place_part_03 and gave the same
placed design (+31.9 ps, 48.3 %). The run was made with::

    make BUILD=build/part_full/synth LAYOUT_BUILD=build/part_full THREADS=6 \
        LAYOUT_CPUS=0-5 layout-part-full
    signoff run signoff/tfo_part.toml -D build=build/part_full/synth \
        -D part=build/part_full --out build/part_full/signoff -j 4

The whole sign-off ended in SIGNOFF FAIL with two items, both mended or
listed below::

    FAIL  ir     fail drop/VDD: 0.88143 % (at most 0.5), 6.17 mV at _48941_ (114.75, 13.77)
                 fail drop/VSS: 0.84629 % (at most 0.5), 5.92 mV at clkbuf_leaf_51_core_clk (123.984, 16.2)
    ERROR record error run: runs/signoff.csv has no row for tfo_part

Every other check passed: setup +26.3 ps (func, SS), hold +10.4 ps (FF),
port skew 14 ps against 50, clock slew 42 ps at TT against 60, no router or
deck marker beyond the stock classes, LVS, equivalence with the RTL
(468 of 10,509 points on random cycles), gate simulation, 32.1 mW.

1 Clock tree
------------

The tree is built with a skew bound of 30 ps and a clock-pin slew aim of
60 ps, with clock wires estimated on M5. The SRAM clock pins were first
taken off the clock net and hung on the nearest leaf after the tree. No leaf
reaches the channels, so all three SRAMs landed on one leaf up to 80 um away,
60 to 140 ps after the registers' mean of 264 ps and with 162 to 287 ps of
slew, and the hold repair then took 1,741 buffers. Left on the clock net,
the tree builder balanced them with the registers (265 to 270 ps against
268 ps), and the hold repair took 300 buffers. The pins stay on the net. The
tree builder reported a latency of 252.5 to 257.6 ps, 5.1 ps of skew and
60.3 ps of slew at the registers (tools/logs/part_full_01.txt).

Once routed and extracted (SS, late derate) the SRAMs are clocked at 262,
267 and 347 ps against a register mean of 259 ps. The clock wire of
u_prb_ram_1, whose pin is at the macro's top corner, runs round the other
macros, and that SRAM's inputs carry most of the hold buffers.

Each chain ends on a flop up to 170 um from its scan_out pin, and the
placement's repairs had buffered that wire through inverters of the flop's
own logic. scan_out[3] then missed functional-mode setup by 42.4 ps at
global routing (its one failing end). Each pin now gets a buffer of its own
beside the last flop after the tree (post_cts.tcl), and scan_out[2] has
252 ps to spare at sign-off.

2 Routing
---------

The SRAMs' pins face two channels, and the write bus of both PRB stores has
to cross the first macro to reach the second. Those nets run round the
macros, partly through the 1.3 um strip above them. That strip holds the
tightest area of the global route, (43.3, 109.4) to (45.6, 111.7) um, at
140% of what detailed routing can fill. After the repairs 58 gcell edges
exceed their adjusted capacity by one track each, and every one of them
still has free tracks (tools/logs/part_full_01.txt), so no edge lacks
tracks. The stage's own repairs left 45 drivers over the 320 ps slew limit,
since the timing repair and hold buffers come after its design repair. A
second design repair followed by timing repair on the global routes
(post_global_route.tcl) left one, at a hold buffer. A further round of both
broke setup by 68 ps and was dropped.

Detailed routing ended with no marker. On extracted parasitics hold into
u_prb_ram_1 read 17.3 ps short (wd_in[75], FF), against 8.4 ps to spare at
global routing, so the routed design is repaired on extracted wires and
routed again before fill (post_detail_route.tcl). One round of that repair
took hold from -17.3 ps to +10.8 ps and kept setup at +18.7 ps, with no pin
at or over its limits (tools/logs/part_full_01.txt).

3 IR drop
---------

The first feed points stood at every fourth crossing of the top's M6 straps
(23 um apart along each M5 strap), and the worst cells lay midway between
two of them. An M5 strap of 0.12 um has 3.9 ohm/um, which alone accounts
for about 3 mV there. The top's grid lands on the partition at every
crossing, 5.76 um apart per net, and the sources now stand there. The check
was run again alone (--only ir, build/part_full/signoff_ir)::

    PASS  ir  drop/VDD: 0.31671 % (at most 0.5), 2.22 mV at clkbuf_leaf_48_core_clk (75.762, 102.33)
              drop/VSS: 0.23114 % (at most 0.5), 1.62 mV at clkbuf_leaf_50_core_clk (125.226, 6.48)

4 Figures
---------

The following table gives the figures at each stage. Up to global routing
they are the flow's own, on estimated wires, and the routed ones come from
extracted parasitics.

=====================  =========  ========  =========  ============  ===========
Stage                  WNS (ps)   TNS (ps)  Hold (ps)  Routing       Utilization
=====================  =========  ========  =========  ============  ===========
Placed                 +31.9      0         not timed  not run       48.3 %
Clock tree, repaired   +17.5      0         +7.3       not run       not read
Global route           +13.9      0         +8.4       0 overflow    not read
Detailed route         +18.7      0         +10.8      0 markers     not read
Sign-off               +26.3      0         +10.4      0 markers     49.8 %
=====================  =========  ========  =========  ============  ===========

The following table compares the items that changed during the run.

=============================  ===============  ===============
Item                           Before           After
=============================  ===============  ===============
SRAM clock at SS, tree         324 to 406 ps    265 to 270 ps
Hold buffers after tree        1,741            300
scan_out[3] at global route    -42.4 ps         met
Slew violators at GRT          45               1
Hold, routed, FF               -17.3 ps         +10.8 ps
IR drop VDD, VSS               0.88, 0.85 %     0.32, 0.23 %
=============================  ===============  ===============

5 Open items and what was not checked
-------------------------------------

Utilization after routing is 49.8 %, under the 54 % within 3 points of
DR-3. Scan, the tree and the repairs grew the cell area by 16 % where the
plan expected 20 to 36 %, so the outline, which is sized for a first
placement at 43 %, is about 9 % too large in area. A first placement near
46.5 % would land at 54 %. The outline was left as it is, since the top is
floorplanned on it.

runs/signoff.csv has no row yet, so the check record fails until a whole
run is made with --record.

scripts/check_floorplan.py on the routed DEF fails its scan enable check
(widest fanout 319), because it reads the routing points of each net as
connections. With the routing taken out of the DEF every check passes, the
widest fanout being 16.

The scan shift simulation (scripts/scan_shift_sim.py) passed on the routed
netlist with the chain file of the stitch: 4 chains of 830 flops, each
pattern back after its length. With one chain's inversion and another's
length altered in a copy of the chain file it failed on both chains.

Flat timing with the top, and the timing views against the layout, were not
checked. The views model the functional constraints without the scan
enable's case analysis. The SLVT share of the routed netlist is 11.6 %.
