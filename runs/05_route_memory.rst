Detailed routing stopped by memory
==================================

The committed flow (density 0.70 placement) reached global routing with no
overflow, setup +14.0 ps at SS and hold +12.7 ps at SS and +4.6 ps at FF, with
55,775 placed cells at 56.9% utilization. Its detailed routing was then
killed by the kernel in the first optimization iteration, 37 minutes in:

::

    [17756.261143] Out of memory: Killed process 10963 (openroad.bin) total-vm:21309828kB, anon-rss:20345480kB

Detailed routing of this design takes 20 GB. At that moment a second
detailed routing (the ECO stage on the earlier database) and the whole
sign-off run of ``04_first_signoff.rst`` ran beside it, and the three
together passed the machine's 48 GB. One detailed routing at a time, with
nothing heavy beside it, is the rule from here on. The routing was started
again alone.
