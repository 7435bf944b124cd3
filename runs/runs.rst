Run table
=========

One row a run and stage: setup at SS (func), hold at SS and FF, on estimated wires up to global routing
and on extracted wires after detailed routing. Run records: runs/layout_to_gds.rst (interim netlist, R1
to R5), runs/sizing.rst, runs/throughput.rst, runs/timing.rst, runs/signoff_first.rst, runs/rtl_freeze.rst
runs/signoff_r9.rst, runs/signoff_r10.rst, runs/signoff_r11.rst, runs/signoff_r12.rst, runs/clock_tree.rst,
runs/signoff_r13.rst, runs/eco1.rst, runs/signoff_r15.rst, runs/signoff_r16.rst, runs/signoff_r17.rst and
runs/signoff_r18.rst.

.. table::

   =====  ===========  ============  ========  ===========  ==========  ========  =====  ========  ===========
   run    RTL          stage         WNS (ps)  TNS (ns)     hold (ps)   overflow  DRC    cells     area (um2)
   =====  ===========  ============  ========  ===========  ==========  ========  =====  ========  ===========
   A      interim      route         -250.9    -301.6       0 / -1.1    0         0      118,952   17,774.6
   C      interim      route         -251.8    -370.2       0 / 0       0         0      115,154   17,299.5
   R1     03:07 copy   route         -320.7    -340.3       0 / -11.6   0         0      --        23,731.2
   R3     03:39 copy   route         -231.6    -310.8       0 / 0       0         0      --        20,623.6
   R4     03:39 copy   route         -196.0    -174.2       0 / 0       0         0      --        20,419.8
   R5     04:04 copy   placement     -248.4    -31.5        0 / --      --        --     --        19,371.3
   R5     04:04 copy   route         -186.7    -12.8        0 / 0       0         0      126,210   20,186.4
   R6     371bd7d      placement     -49.3     -0.8         0 / --      --        --     118,572   19,441.5
   R6     371bd7d      clock tree    0.0       0.0          0 / 0       --        --     123,252   20,261.3
   R6     371bd7d      route         -1358.4   -39.3        0 / 0       0         0      125,833   20,446.9
   R7     371bd7d      placement     -49.3     -0.8         0 / --      --        --     118,572   19,441.5
   R7     371bd7d      clock tree    met       0            0 / 0       --        --     123,535   20,315.5
   R7     371bd7d      global route  met       0            0 / 0       0         --     125,551   20,448.1
   R7     371bd7d      route         met       0            0 / 0       0         0      125,551   20,448.1
   R8     3be47cd      placement     met       0            0 / --      --        --     119,542   19,464.4
   R8     3be47cd      clock tree    met       0            0 / 0       --        --     123,670   20,210.2
   R8     3be47cd      global route  met       0            0 / 0       0         --     125,939   20,348.7
   R8     3be47cd      route         met       0            0 / 0       0         0      125,939   20,348.7
   R9     3be47cd      placement     -4.3      -0.06        0 / --      --        --     119,542   19,464.4
   R9     3be47cd      clock tree    met       0            0 / 0       --        --     122,456   20,073.4
   R9     3be47cd      global route  met       0            0 / 0       0         --     124,609   20,197.1
   R9     3be47cd      route         met       0            0 / 0       0         0      124,609   20,197.1
   R10    3be47cd      placement     met       0            0 / --      --        --     119,542   19,464.4
   R10    3be47cd      clock tree    met       0            0 / 0       --        --     123,492   20,191.0
   R10    3be47cd      global route  met       0            0 / 0       0         --     125,333   20,298.6
   R10    3be47cd      route         met       0            0 / 0       0         0      125,333   20,298.6
   R11    2738c15      placement     -46.7     -0.08        0 / --      --        --     118,213   19,386.7
   R11    2738c15      clock tree    met       0            0 / 0       --        --     122,820   20,222.5
   R11    2738c15      global route  met       0            0 / 0       0         --     125,214   20,365.9
   R11    2738c15      route         met       0            0 / 0       0         0      125,214   20,365.9
   R12    d0c51bc      placement     met       0            0 / --      --        --     118,738   19,405.5
   R12    d0c51bc      clock tree    met       0            0 / 0       --        --     123,089   20,143.2
   R12    d0c51bc      global route  met       0            0 / 0       0         --     125,464   20,278.2
   R12    d0c51bc      route         met       0            0 / 0       0         0      125,464   20,278.2
   R13    d0c51bc      placement     met       0            0 / --      --        --     118,738   19,405.5
   R13    d0c51bc      clock tree    met       0            0 / 0       --        --     123,604   20,163.5
   R13    d0c51bc      global route  met       0            0 / 0       0         --     125,896   20,309.6
   R13    d0c51bc      route         met       0            0 / 0       0         0      125,896   20,309.6
   R14    ECO 1        ECO route     met       0            0 / 0       0         0      126,158   20,342.2
   R15    d0c51bc      route         met       0            0 / 0       0         0      125,896   20,309.6
   R15    ECO 1        ECO route     met       0            0 / 0       0         0      126,158   20,342.2
   R16    ECO 1        ECO route     met       0            0 / 0       0         0      126,158   20,342.2
   R17    1.2          placement     -36.3     -0.05        0 / --      --        --     120,057   19,527.8
   R17    1.2          clock tree    met       0            0 / 0       --        --     124,359   20,315.1
   R17    1.2          global route  met       0            0 / 0       0         --     126,528   20,442.6
   R17    1.2          route         met       0            0 / 0       0         0      126,528   20,442.6
   R18    1.3          placement     -16.9     -0.05        0 / --      --        --     119,725   19,483.8
   R18    1.3          clock tree    met       0            0 / 0       --        --     124,281   20,348.0
   R18    1.3          global route  met       0            0 / 0       0         --     126,791   20,476.6
   R18    1.3          route         met       0            0 / 0       0         0      126,791   20,476.6
   =====  ===========  ============  ========  ===========  ==========  ========  =====  ========  ===========

The R1 to R5 rows are on copies of the RTL taken while it was being written, and judge the stages, not the
design. R6 is the first run on a committed RTL. From its global route on, R6 read constraints that gave the
scan ports a 2 ns budget in functional mode, longer than the 1 ns period, so its routed setup figures are
those of the scan ports alone. R7 is the same RTL with the scan ports' functional budget inside the period;
the flow's own timing (SS with extracted wires; met means no negative slack) is what sign-off then judged
(runs/signoff_first.rst). Clock insertion at SS after routing is 278 ps for clk and 117 ps for clk_reg.

R8 and R9 are the frozen RTL on the frozen outline (runs/rtl_freeze.rst). R8 kept the first grid, whose
drop failed sign-off; R9 has M7 and M6 straps at a quarter and about a third of the first pitch
(doc/power_grid.rst), and its global route counts overflow by the router's own verdict. Its two edges over
the adjusted capacity lie at the north-east corner of the south row's macro west of the clock gap. After
routing R9 has 269 ps of clk insertion at SS and 112 ps for clk_reg.

R10 is R9 with M6 straps at two thirds of R9's pitch and M5 core straps 0.408 um wide at three times
R9's count (doc/power_grid.rst), for R9's drop on VSS. Its global route has 16 edges over the adjusted
capacity, most around the north-east corner of the same macro and in the logic up to 25 um north of it,
one at the south-east corner of the west bin-index macros, with no overflow.
After routing R10 has 267 ps of clk insertion at SS and 134 ps for clk_reg.

R11 is the RTL of 2738c15, the first change after the freeze (design review C1, runs/rtl_freeze.rst), on
R10's outline, grid and settings. Its placement missed setup by 46.7 ps with ideal clocks, inside the
placed design's bar of 50 ps, where R10's met; the worst paths there were repaired after the tree. Its
global route has 27 edges over the adjusted capacity and no overflow. After routing R11 has 295 ps of clk
insertion at SS and 116 ps for clk_reg; the worst hold slack on the routed wires in the flow's own timing
is 8.5 ps. Synthesis through the GDS took about 20 minutes at eight threads.

R12 is the RTL of d0c51bc, the second change after the freeze (design review C2, runs/rtl_freeze.rst),
on R11's outline, grid and settings. Its placement met setup with ideal clocks; after scan stitching and
the design repairs, and before the tree, the worst path was dose_update's convergence flag at -64.8 ps
(R11: -71.5 ps on engine_status's count), which the repair after the tree closed. Its global route has 26
edges over the adjusted capacity and no overflow. After routing R12 has 289 ps of clk insertion at SS and
128 ps for clk_reg; the worst hold slack on the routed wires in the flow's own timing is 9.7 ps. Synthesis
through the GDS, the views and the picture took 9 minutes at eight threads.

R13 is the release run: RTL d0c51bc with each macro's clock buffer placed halfway between its feeding tree
buffer and its clock pin (runs/clock_tree.rst), built by ``make signoff`` from a clean checkout of
commit e9ba132 with build/ empty, at the pinned six threads. Up to detailed placement it repeats R12,
whose stages ran at eight threads, exactly; its routed DEF is byte for byte that of the clock-tree trial,
which ran at four from R12's placed database, and that of a second clean build of the same commit. Its
global route has 72 edges over the adjusted capacity and no overflow. After routing the flow's own timing
has 287.6 ps of clk insertion at SS and 127.8 ps for clk_reg, and the worst hold slack on the routed wires
is 10.1 ps. The worst setup path in the flow moved to lane 4's kernel to its weight_part, with the same
clock arrivals as in R12, as repair sized the data path differently. Synthesis through the GDS and the
views took about 12 minutes at six threads (runs/signoff_r13.rst).

R14 is ECO 1 (release 1.1, runs/eco1.rst): the patched RTL's changed cones copied into R13's routed
database by the ECO stage, with 646 cells added, 384 removed and none moved, and 1,397 nets routed again
incrementally. Its worst setup slack on the flow's own wires is 15.0 ps at SS (R13: 20.2 ps) and its hold
slack 10.1 ps at FF, as R13's.

R15 is the release run of 1.1 (runs/signoff_r15.rst), commit a7be623 built from a clean checkout. Its
release 1.0 and ECO 1 layouts equal R13's and R14's byte for byte, so its rows repeat theirs.

R16 is a second release run of 1.1 (runs/signoff_r16.rst), commit 05f3d18 built from a clean checkout,
whose ECO 1 layout equals R14's byte for byte.

R17 is release 1.2 (runs/signoff_r17.rst), a new run of the whole flow on the RTL with ECO 1 in it and
the mends of design review R1 and R2, at the same outline, grid and settings, built from a clean checkout
of commit 91c7ba6 and equal byte for byte to the working-tree build before it. Its placement misses setup
by 36.3 ps with ideal clocks, inside the placed design's bar of 50 ps, and the tree and the repair after it
meet. Its global route has 18 edges over the adjusted capacity and no overflow. After routing the flow's
own timing has 277.2 ps of clk insertion at SS and 115.3 ps for clk_reg, and the worst hold slack on the
routed wires is 11.0 ps. Synthesis through the GDS and the views took 7 minutes at six threads.

R18 is release 1.3 (runs/signoff_r18.rst), a new run of the whole flow on release 1.2's RTL with the mend
of design review N1, at the same outline, grid and settings, built from a clean checkout of commit
f188afa and equal byte for byte to the working-tree build before it. Its placement misses setup by 16.9 ps
with ideal clocks, and the tree and the repair after it meet. Its global route has 113 edges over the
adjusted capacity and no overflow. After routing the flow's own timing has 257.1 ps of clk insertion at SS
and 127.0 ps for clk_reg, and the worst hold slack on the routed wires is 8.2 ps. Synthesis through the GDS
and the views took 6 minutes at six threads.
