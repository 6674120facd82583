Placement
=========

The first placement of the complete RTL (density 0.62) met setup at SS with
+41.9 ps and no failing endpoint. A trial global route on it had no overflow
but lost 31 ps, and the total wire length was 575 mm. The placement picture
showed the cells spread evenly over the whole core, including the channels
far from the units that they serve, so the wires between the register file
and the three ACS units were longer than the floorplan intends.

Raising the placement density to 0.70 kept each unit's cells together. The
wire length fell from 575 to 359 mm, and the global-route slack improved by
31 ps. This is the committed setting.

======================  ==============  ==============
figure                  density 0.62    density 0.70
======================  ==============  ==============
WNS at SS, placement    +41.9 ps        +19.4 ps
trial global route      -42 ps          -11.1 ps
wire length, trial      575 mm          359 mm
placed cells            51,382          51,545
fill after placement    53.2%           53.5%
======================  ==============  ==============

After the density change the worst paths at the trial global route all start
at ``rst_n``, which fans out unregistered over the whole die (+26 ps at
placement, -11 ps at the trial route). They are closed again by the clock-tree
and route-stage repair (+14 ps after global routing in the run of
``05_route_memory.rst``).

One setting of the flow's own SDC came from these runs. At one cycle,
``scan_en`` (5,780 loads) got a chain of over 35 buffers from repair and
missed setup by 153 ps. The flow's SDC gives it four cycles, one shift
period, because it changes only between shift and capture. The sign-off
SDCs hold it by case analysis in both modes, so this exception never reaches
sign-off.

Not checked at this stage: hold, clock-pin slew and IR drop.
