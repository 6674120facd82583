1 GHz grade: measuring run
==========================

Release 1.1's source (``make eco-source``) was synthesized at 1.000 ns with
the released synthesis script and settings, placed on the released
floorplan with the released scripts, and taken through the clock tree and a
trial global route, all under the grade's SDC
(``constraints/limonite_map_1ghz.flow.sdc``). Scan flops, clock gates, 5%
OCV and 35 ps of setup uncertainty were in. Each stage was then read by
``flow/limonite_map_1ghz/measure.tcl`` (``make grade-measure-STAGE``), one
SS session with estimated wires, which reports the worst setup path of each
group below. The run used the released stage scripts through the grade's
wrappers (``flow/limonite_map_1ghz/released.tcl``) and the grade's scan
stitching, in a build folder outside the project, before the reset tree
and the fast flops of commit 2110b9f were added.

The released chain stitching stopped this run once: chain 1's strip of the
new placement held no flop with a reset to end on
(``scan: chain 1 has no flop with a reset to end on``). The grade's own
``scan_stitch.tcl`` gives such a strip the nearest reset flop of a
neighbour in exchange for one of its own, which keeps every chain at 701
or 702 flops.

Worst setup slack by group (ps, SS). Global placement is before any repair,
with ideal clocks. SRAM figures rest on the fakeram's typical-only Liberty
with a 10% derate and are estimates.

.. list-table::
   :header-rows: 1

   * - group
     - global placement
     - placement
     - clock tree
     - trial global route
     - 1.0 at sign-off (850 MHz)
   * - ``rst_n`` (reset logic and clock-gate enables)
     - -109.3
     - +24.7
     - -45.9
     - -49.9
     - +45.7
   * - ``u_forward`` loop
     - +180.7
     - +177.3
     - +172.1
     - +140.6
     -
   * - ``u_acquisition`` loop
     - +182.2
     - +177.0
     - +170.6
     - +129.1
     -
   * - ``u_backward`` loop
     - +230.2
     - +222.8
     - +216.8
     - +183.0
     -
   * - ``u_backward`` hand-off (``load_q`` to ``metrics_q``)
     - +117.5
     - +108.6
     - +49.8
     - +12.9
     -
   * - ``rf_read_forward``
     - +234.2
     - +228.0
     - +203.6
     - +147.6
     - +292.3
   * - ``rf_read_acquisition``
     - +232.9
     - +232.0
     - +176.4
     - +100.7
     - +211.5
   * - ``rf_read_backward``
     - +241.9
     - +241.0
     - +196.6
     - +174.7
     - +255.9
   * - SRAM inputs (estimate)
     - +683.0
     - +681.9
     - +527.8
     - +496.8
     -
   * - SRAM outputs (estimate)
     - +534.8
     - +534.5
     - +466.9
     - +468.8
     -
   * - sample inputs
     - +380.8
     - +357.0
     - +255.7
     - +227.9
     -
   * - LLR outputs
     - +20.6
     - +37.8
     - -3.8
     - -31.0
     -

The released global-route stage refused the result::

    path group (ss)          WNS (ps)     TNS (ps)    failing  endpoints
    clk                         -68.8     -10258.7        439      17681
    global route: stopped before detailed routing: setup WNS -68.8 ps

(That session loads SS and FF. The one-corner session above reads -49.9 ps,
as sign-off would.) Overflow was 0, fill 58.7% and 205 cells were SLVT.

Of the failing endpoints at the clock tree, 140 were clock-gate enables fed
from ``rst_n`` and one an LLR output. The worst reset path ran through the
input buffer, seven buffers that repair had strung along the net, the
inverter of ``rst_n`` and two more buffers, 283 ps from the pin, into the
enable of ``u_branch_rf.g_entry[32]``'s gate::

     1    2.5   16.7    6.8  786.5 v rst_n (in)
     2    6.5   11.2   18.8  805.4 v input4167/Y (BUFx12f_ASAP7_75t_SL)
     ...
     4   19.7   19.2   13.0  954.9 ^ _84612_/Y (INVx13_ASAP7_75t_SL)
     6   17.0   23.8   42.4  997.3 ^ place4131/Y (BUFx12f_ASAP7_75t_SL)
     8    7.5   14.2   34.0 1031.3 ^ clone4268/Y (BUFx12f_ASAP7_75t_SL)
     1    7.9   52.5   32.1 1063.4 ^ _92990_/Y (AO21x2_ASAP7_75t_SL)
                54.8    6.1 1069.5 ^ u_branch_rf.g_entry[32].u_gate.g_x8.u_cell/ENA (ICGx8DC_ASAP7_75t_L)
                      147.0 1147.0   clock network delay (propagated)
                      -88.3 1023.7   library setup time
                             -45.9   slack (VIOLATED)

The gate is clocked 103 ps before the mean arrival at the flops (249.7 ps)
against which the port budget counts, and its own setup takes 88 ps, so an
enable path has about 244 ps inside the macro where a flop's has 350.

The worst LLR output path started at the last flop of scan chain 7,
``out_llr_q[6]``, whose output also drove the chain's ``scan_out`` wire
(18.6 fF on an ``SDFHx1``, 157 ps clock-to-output), from a clock arriving
33 ps after the mean.

Reset loads, counted in 1.1's netlist: 905 flop inputs and 184 clock-gate
enables (1.0: 889 and 183). ``rst_n`` itself has 97 gate loads and one
inverter, whose output has 300.

What each step had to gain, from the trial global route:

- the reset network, about 50 ps to meet and 100 ps to leave the margin
  that routing and extraction take;
- the LLR outputs, about 31 ps and the same margin;
- the backward hand-off, the only register path under 100 ps, its margin.

The ACS loops kept over 129 ps and the read ports over 100 ps, so no
pipelining, placement tightening or useful skew was called for there.

A delay mapping was synthesized beside this run (``abc_speed.script`` in
place of the released ``abc_area.script``, both at ``-D 1000``) and placed
the same way. It gave 8,076.3 um\ :sup:`2` and 49,754 cells at synthesis
against 7,972.9 um\ :sup:`2` and 52,099, and 6,595.2 against 6,606.3 um\ :sup:`2`
of cells at the floorplan after the synthesis buffers were removed (52.3%
fill in both). At placement it moved the read ports up by 58 to 87 ps but
the acquisition and backward loops down by 87 and 136 ps and the hand-off
from +108.6 to +29.1 ps. The loops limit this design, so the delay mapping
was not adopted, and the grade synthesizes with the released script at
1.000 ns (7,972.9 um\ :sup:`2`, the area of 1.1's synthesis at 1.176 ns to
the last digit).
