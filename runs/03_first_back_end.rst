First back end
==============

The back-end scripts were first run on the placed database of the density
0.62 placement (``02_placement.rst``), before the scripts were committed.

The clock tree was built at SS with clock wires on M5. The eight SRAM clock
pins were cut from the net first and hung on leaf buffers of their own after
the tree, beside each macro. The tree reached 5,597 registers through 183
clock gates.

================================  ==================
figure                            value
================================  ==================
insertion delay, registers        226 to 324 ps
skew, registers                   98 ps
worst clock-pin slew at SS        46 ps (limit 60)
SRAM clock pins                   311 to 324 ps, 29 ps slew
gates over 60 ps slew             0
================================  ==================

Global routing had no overflow anywhere, and none over the register file. The
setup WNS at SS was +5.1 ps and hold met at SS (+13.3 ps) and FF (+4.6 ps).

Detailed routing took 2 h 15 min on 8 threads, in 20 GB. It started from
17,972 markers after the first iteration, mostly end-of-line keep-outs on M2
(6,678), and reached 8 by the sixth. The last 2 stayed through all 64
iterations:

::

    Metal Spacing/M4: inst:u_forward_metric.u_forward_bank1 and u_forward_metric.bank_data[64] at 101.156 68.856 um
    Metal Spacing/M4: inst:u_sample_delay.u_sample_bank1 and u_sample_delay.bank_data[32] at 9.428 48.456 um

Both are the pin wire of a fakeram's first read-data bit against the macro's
own M4 obstruction.

The finish stage then failed twice, on faults of its own that are fixed in the
committed script:

- ``[ERROR DPL-0050] No fillers found for SLVTN.`` The 44 cells that repair
  had swapped to the fast flavour got no fill, because the placer fills a gap
  only with cells of its neighbours' implant. Fill cells of both flavours are
  now given.
- ``[ERROR PSM-0028] Cannot find net $net in the design.`` The drop estimate
  passed its command to ``tee`` in braces, so the net name was never
  substituted. The command is now built as a list.

After the fixes the stage wrote the final database, DEF, netlist, SPEF and
GDS. On the extracted wires the setup WNS was +28.8 ps at SS, and hold missed
by 0.8 ps at FF on one endpoint, with 13 slew violations.
