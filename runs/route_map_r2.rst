==========================================
Run layout_r2: map of the routing markers
==========================================

1. What was run
===============

The detailed route of run ``layout_r2`` stopped after three passes with
7,098 markers. Their places on the floorplan were mapped with
``scripts/route_violation_map.py`` from the router's report of the last
pass (``5_2_route_drc.rpt``, and ``5_2_route_drc.rpt-1.rpt`` for the second
pass), the final DEF for macros, ports and cells, the cell and macro LEFs
of the kit, the global route database (capacity and usage of every global
route cell on M2 to M7) and its congestion report:

.. code-block:: text

   scripts/route_violation_map.py build/flow_n/5_2_route_drc.rpt \
     --def build/flow_n/6_final.def --lef LEFS \
     --global-route build/flow_n/5_1_global_route.odb \
     --congestion build/flow_n/5_1_congestion.rpt \
     --out build/drcmap --picture runs/route_violations_r2.png

The script stops with an error on any line of the report that it cannot
parse. A report cut before its last bbox line stopped it with "marker of
line 21292 is cut off before its bbox", and a bbox line without its comma
with "unparsed marker line" (both exit status 1). The sign-off LVS and DRC
items of the GDS were traced with KLayout on the GDS and the DEF of the
same run. No route, placement or sign-off was rerun.

2. Areas
========

Each marker is counted in the first area that holds its centre, in the
order of the table. A pin edge is the 10 um strip outside a macro's M4 pin
side, along the macro. The slice channel centre is what is left of a 30 um
channel between a pair's pin edges. The inner corner is the 40 by 40 um
square around the corner of the L, the halo is 2 um around a macro, and
the port areas reach 10 um in from the pins. The open core is split by the
plan's regions: the west strip, the south corridor under the bank block,
and the multiply array east of the notch wall.

3. Map
======

The table gives the markers of each area after the second and the third
pass, their density, and the third pass by type. Keep-out is
``Lef58EolKeepOut``, end of line is ``Lef58SpacingEndOfLine``, shorts
include 17 cut shorts, and cut is ``Lef58CutSpacingTable``.

=========================== ======= ====== ====== ========= ======== ======== ======= ====== ===== =======
Area                        um2     Pass 2 Pass 3 Per       Keep-out Spacing  End of  Shorts Cut   Recheck
                                                  1000 um2                    line
=========================== ======= ====== ====== ========= ======== ======== ======= ====== ===== =======
Bank pin edge               3,740   1,807  1,236  330       536      253      119     162    88    78
Register file pin edge      560     46     42     75        19       14       4       3      2     0
Slice channel centre        1,870   517    469    251       142      120      35      57     17    98
Inner corner                400     44     40     100       2        8        1       1      1     27
Macro halo                  758     29     0      0         0        0        0       0      0     0
Over a macro                12,912  77     24     2         4        7        0       11     2     0
Notch floor output pins     785     101    57     73        16       7        4       0      0     30
West edge input pins        190     37     24     126       15       5        2       1      1     0
South edge pins             905     54     28     31        0        4        0       0      2     22
Open core, west strip       9,458   1,309  945    100       441      185      114     77     28    100
Open core, south corridor   4,002   1,828  1,819  455       850      323      214     231    77    124
Open core, multiply array   8,724   2,760  2,414  277       1,221    466      280     293    69    85
Total                       44,304  8,609  7,098  160       3,246    1,392    773     836    287   564
=========================== ======= ====== ====== ========= ======== ======== ======= ====== ===== =======

By layer, the third pass reads as follows.

=========================== ====== ====== ====== ====== ====== ======
Area                        M1     M2     M3     M4     M5-M7  Vias
=========================== ====== ====== ====== ====== ====== ======
Bank pin edge               31     385    390    262    75     93
Register file pin edge      1      16     15     8      0      2
Slice channel centre        21     173    191    55     10     19
Inner corner                1      15     18     1      4      1
Over a macro                0      2      2      5      13     2
Notch floor output pins     0      29     22     6      0      0
West edge input pins        0      14     9      0      0      1
South edge pins             0      13     12     1      0      2
Open core, west strip       7      550    282    73     3      30
Open core, south corridor   34     731    492    391    90     81
Open core, multiply array   41     1,437  576    277    10     73
=========================== ====== ====== ====== ====== ====== ======

Of the 1,236 markers at the bank pin edges, pair 2 holds 482 (260 at
``u_bank_high``, 222 at ``u_bank_low``), pairs 0 and 1 hold 308 and 283,
and pair 3 holds 163. The 25 overflowing edges of the global route lie at
the banks' edges (9 in a halo, 8 just inside a macro, 2 in a channel) and
6 in the south corridor.

4. Picture
==========

The picture shows the marker count of every 2 um square (yellow for one,
dark red for the peak of 65) over the die, with the macros in blue and
their M4 pin sides in green. It was drawn by
``scripts/route_violation_map.py`` from run ``layout_r2``.

.. image:: route_violations_r2.png
   :alt: Router markers of run layout_r2 over the macro outlines

Two places stand out: the south mouth of pair 2's channel and the corridor
under it (x 90 to 130 um, y 40 to 52 um), and the band from x 140 to
230 um at y 30 to 70 um in the multiply array.

5. Correlation
==============

The die was cut into 10 um squares, and the 309 squares with at least
50 um2 outside the macros and their halos were compared. Utilization is
the area of logic cells (fillers, decaps and taps left out) over the free
area of the square, pins are the cells' signal pins plus the macro pins on
that square's edge, and the global route figures are usage over capacity
as the global router saw them, after its layer adjustment.

======================== =============== ================
Against markers          Pearson         Spearman
======================== =============== ================
Utilization              +0.37           +0.53
Signal pins              +0.48           +0.78
Global route M2          +0.52           +0.77
Global route M3          +0.50           +0.65
Global route M4          +0.60           +0.74
Global route M5          +0.46           +0.56
Global route M7          +0.39           +0.32
======================== =============== ================

Utilization separates empty squares from full ones and no more. The
squares are listed below by utilization and by the global route's M2 load.

=========================== ======= ======= ============= =============
Squares                     Count   Markers Markers per   Mean
                                            square        utilization
=========================== ======= ======= ============= =============
Utilization under 0.4       93      255     2.7           
Utilization 0.4 to 0.5      19      519     27.3          
Utilization 0.5 to 0.6      119     3,566   30.0          
Utilization 0.6 to 0.7      62      2,152   34.7          
Utilization 0.7 and over    16      392     24.5          
Global route M2 under 0.5   64      2       0.0           0.02
Global route M2 0.5 to 0.7  65      646     9.9           0.43
Global route M2 0.7 to 0.85 149     3,697   24.8          0.58
Global route M2 0.85 to 1   31      2,539   81.9          0.56
=========================== ======= ======= ============= =============

The 180 squares where the global route filled M2 to 0.7 of its capacity
or more hold 6,236 markers (88%), and the 31 above 0.85 hold 2,539 (36%)
at the same mean utilization as the band below. M3 and M4 show the same
rise (0.85 to 1 on M4: four squares with 110 markers on average). No square
overflowed on M2. The hottest square (x 110 to 120, y 40 to 50 um, south
corridor) has 288 markers at a utilization of 0.57, 1,395 pins, and a
global route load of 0.90, 0.91, 0.85 and 0.91 on M2 to M5. The hot
squares carry 1,300 to 1,650 signal pins per 100 um2.

The cells under the markers were counted by master family, against the
family's share of the 81,615 logic cells:

================ ============ ================ ===============
Family           Markers over Share of markers Share of cells
================ ============ ================ ===============
SDFHx1           1,263        20.6%            17.9%
OA22x2           933          15.2%            4.6%
AO221x1          537          8.8%             0.9%
OA211x2          535          8.7%             4.0%
OA222x2          340          5.5%             0.7%
OAI22x1          254          4.1%             1.7%
AND4x1           229          3.7%             1.8%
OR4x1            215          3.5%             1.3%
AO32x1           145          2.4%             0.5%
XNOR2x2          153          2.5%             6.3%
================ ============ ================ ===============

AO221x1, OA222x2, AO32x1 and OA22x2 lie under markers at 3 to 10 times
their share of cells. Synthesis maps AND-OR logic such as the release
bus to such masters, but the module of each cell was not traced. The
multiply array's box (x 150 to 230, y 30 to
70 um) holds OA22x2 at 16.0% of its 10,843 cells against 4.6% in the
design. The scan flip-flops are under markers at about their share. Of the
net sources, 10,057 are logic nets, 1,672 bank pin nets, 1,274 the
supplies and 153 clock nets.

6. Diagnosis
============

The markers follow the global route's load on M2 to M4, and not the
placement density. The global router counts 72% of the M2 tracks as
usable (0.25 of adjustment and the macros: 781,407 of 1,087,553) and
filled the corridor and the multiply array to 0.85 to 0.95 of that. In
squares with 13 to 16 signal pins per um2 of four- to six-input AO and OA
cells, the detailed router cannot use that much M2. Each pin needs a V1
landing, and the M2 end-of-line keep-out of the kit then blocks the
neighbouring track ends, which is why keep-out is the first type (3,246,
2,024 of them on M2). Where the global route left M2 under half full, the
detailed router left no marker.

The bank pin edges come second in density (330 per 1000 um2), at the 521
M4 pins of each bank, but they are converging. Pass 3 took them from 1,807
to 1,236, while the south corridor stayed at 1,828 to 1,819 and the
multiply array fell only from 2,760 to 2,414. The corridor is where the
release bus of pairs 0 to 2, the beat bus and pair 2's channel meet under
the bank block, and all of M2 to M5 are near full there. The cause is
therefore a global route capacity on M2 and M3 that is larger than the
detailed router can use in pin-dense logic, made worse by the many-pin AO
and OA masters. Pin access at the bank edges is the second cause, and
placement density is not one.

7. Wires missing from the GDS
=============================

Sign-off (``build/signoff/full``, report.json, items ``drc`` and ``lvs``)
reads:

.. code-block:: text

   gds/wires fail: 11 wires, vias or pins of the database are missing from
   the GDS: on M2 at 80.934 18.243 um, on M2 at 262.194 33.057 um, on M2 at
   80.934 33.903 um, on M2 at 108.876 46.935 um, on M2 at 266.196 63.297 um
   and 6 more

The GDS step's log (``final.log``) has eleven lines of this kind, one for
each:

.. code-block:: text

   Warning: Joining path (or parts of it) because of short-edged begin or
   end segments (layer M2 (20/0), first point 324180,72972) (line=329589,
   cell=, file=6_final.def)

Each is a DEF path that the detailed router ended with a 3 nm segment
without extension, such as net ``_002636_``:

.. code-block:: text

   NEW M2 ( 81045 18477 ) VIA23 ( * 18243 ) VIA23 ( 80940 * ) ( 80937 * 0 )

The database extends the segment to 80940 by half a width (9 nm) past its
end, so its wire reaches x 80.931 um. KLayout draws the DEF path with the
end extension of 0, so the GDS path ends at 80.937 um, and a 6 by 18 nm
sliver is missing, centred at 80.934, 18.243 um. A comparison of the
top-level M2 of the GDS with a stream of the corrected DEF below found
exactly these 11 slivers and no other difference. They lie at the
positions that sign-off gives. The nets are seven scan
chain links (``_001167_``, ``_002636_``, ``_004832_``, ``_006224_``,
``_007797_``, ``_012576_``, ``_014679_`` into SI pins), three scan enable
nets (``net13394``, ``net13458``, ``net13529`` into SE pins) and
``result_averages[169]`` into a D pin, each ending on an SDFHx1. Every
sliver lies inside the flip-flop's own M2 shape, so no net is opened (LVS
finds 0 opens). The .lyt's LEF paths were not the cause. They are relative
to the real path of the build folder, they resolve from the DEF's folder,
and the GDS holds every via cell (sign-off finds 0 cells that differ).

The fix drops such a short end point in a streamed copy of the DEF, so
that the path ends at the database's own end, and stops the GDS step
when KLayout still joins a path. The proposed GDS section of
``flow/final.tcl`` was run on its own on ``6_final.odb`` of run ``layout_r2`` (into a build
folder of its own). It trimmed 11 ends, and the new GDS gained exactly the
11 slivers and lost nothing. With the trimming turned off, the step
stopped with "KLayout joined short path ends". Sign-off was not rerun on
the new GDS.

.. code-block:: diff

   --- flow/final.tcl
   +++ flow/final.tcl
   @@ -32,10 +32,45 @@
      --reference-dir $build_dir \
      --map-files {*}[glob -nocomplain $platform_dir/*map]

   +# The router ends some wires with a 3 nm segment and no extension. KLayout
   +# draws such a DEF path to that end, but the database also extends the
   +# segment before it by half a width, 6 nm beyond the end, and sign-off finds
   +# those slivers missing from the GDS. The streamed copy drops the short end
   +# point instead. It stays in this folder, because the .lyt's LEF paths count
   +# from the DEF's folder.
   +set half_width [expr {[[[ord::get_db_tech] findLayer M2] getWidth] / 2}]
   +set file [open $build_dir/6_final.def]
   +set text [read $file]
   +close $file
   +set pieces  {}
   +set start   0
   +set trimmed 0
   +foreach {whole point end} [regexp -all -inline -indices \
   +    {(\( (?:\d+|\*) (?:\d+|\*) \))\s+\( ((?:\d+|\*) (?:\d+|\*)) 0 \)} $text] {
   +  scan [string range $text {*}$point] "( %s %s )" x1 y1
   +  scan [string range $text {*}$end] "%s %s" x2 y2
   +  if {$y1 eq "*" && $y2 eq "*" && $x1 ne "*" && $x2 ne "*"} {
   +    set length [expr {abs($x1 - $x2)}]
   +  } elseif {$x1 eq "*" && $x2 eq "*" && $y1 ne "*" && $y2 ne "*"} {
   +    set length [expr {abs($y1 - $y2)}]
   +  } else {
   +    continue
   +  }
   +  if {$length >= $half_width} continue
   +  lappend pieces [string range $text $start [expr {[lindex $whole 0] - 1}]] [string range $text {*}$point]
   +  set start [expr {[lindex $whole 1] + 1}]
   +  incr trimmed
   +}
   +lappend pieces [string range $text $start end]
   +set file [open $build_dir/6_final_stream.def w]
   +puts -nonewline $file [join $pieces ""]
   +close $file
   +puts "GDS: $trimmed short wire ends trimmed in 6_final_stream.def"
   +
    set ::env(GDS_ALLOW_EMPTY) {fake.*}
   -exec klayout -zz \
   +set stream_log [exec klayout -zz \
      -rd design_name=sussexite_agg \
   -  -rd in_def=$build_dir/6_final.def \
   +  -rd in_def=$build_dir/6_final_stream.def \
      -rd in_files=[join [list $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
                               $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds \
                               $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]] \
   @@ -43,4 +78,8 @@
      -rd out_file=$build_dir/6_final.gds \
      -rd tech_file=$lyt \
      -rd layer_map= \
   -  -r $utils/def2stream.py >@ stdout 2>@ stderr
   +  -r $utils/def2stream.py 2>@1]
   +puts $stream_log
   +if {[regexp {Joining path} $stream_log]} {
   +  error "GDS: KLayout joined short path ends; see its lines above"
   +}

8. Proposed changes
===================

The changes below follow from the map. None was run, and each is to be
judged first at global route, by the number of 10 um squares whose M2 load
exceeds 0.7 of the capacity of run ``layout_r2`` (180 squares, 88% of the
markers), and then by the detailed route's markers in the south corridor
and the multiply array.

Global route capacity on M2 and M3 (``flow/global_route.tcl``). At 0.45
on M2 the router counts 0.55 / 0.75 = 0.73 of today's M2 capacity, so a
square now at 0.70 reads 0.96 and one at 0.85 overflows, and the excess
moves up to M5 to M7, which were at 28%, 28% and 9% of theirs. The M2
demand of ``layout_r2`` (305,126) still fits in the derated M2 at about
53% on average. M3 at 0.35 keeps 0.87 of today's capacity, since its
markers rise more slowly (36 and 55 per square in the two top bands). M4
stays at 0.15, because the banks' pin edges need its tracks.

.. code-block:: diff

   -set_global_routing_layer_adjustment M2-M3 0.25
   +set_global_routing_layer_adjustment M2 0.45
   +set_global_routing_layer_adjustment M3 0.35
    set_global_routing_layer_adjustment M4-M7 0.15

The comment above these lines then reads: "M2 and M3 are derated more than
the kit's 0.25, since in run layout_r2 the detailed router left markers
wherever the global route filled M2 beyond 0.7 of that capacity."

Padding of the many-pin masters (``flow/setup.tcl``, in
``design_settings``, so that every stage's legalization keeps it). The four
families under markers at 3 to 10 times their share get one free site on
each side. They count 5,483 cells, so the padding takes about 160 um2
(0.054 by 0.27 um for each side), 1.3% of the cell area.

.. code-block:: diff

      set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_* DFFLQ* SDFL* DHL* DLL* ICGx*DC_*}
   +  set_placement_padding -left 1 -right 1 \
   +    -masters [get_lib_cells {AO221x1_ASAP7_75t_* OA222x2_ASAP7_75t_* AO32x1_ASAP7_75t_* OA22x2_ASAP7_75t_*}]
      source $platform_dir/setRC.tcl

No change of the placement density (0.60 in ``flow/place.tcl``) is
proposed. The markers per square do not rise with utilization above 0.4,
and the densest area, the south corridor, has a mean utilization of 0.47.
No cell is excluded from synthesis either. The four families hold 6.7% of
the cells and would come back as two-level logic with more nets, and
padding reaches them without a new netlist.

The bank pin edges fell by a third in the third pass. They need more
passes (``FLOW_DRT_END_ITER``), not a new setting, and are to be mapped
again after the changes above.

9. Not run or not checked
=========================

No global route, placement, detailed route or sign-off was run with the
proposed settings, and their effect is unmeasured. The map bins a marker
by the centre of its box. The pin count of a square puts each bank's 521
pins evenly along its edge. The first pass's report was not kept, so only
passes 2 and 3 are compared. Sign-off's gds/wires item was not rerun on
the corrected GDS, whose check here covers the top-level M2 alone.
