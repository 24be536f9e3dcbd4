Clock tree: the free scan enable against the core clock
=======================================================

The first run of the clock tree stage read the functional constraints again after the tree, with
``scan_enable`` released from case analysis as in the repair stage, so that the shift paths get hold
repair. Its setup repair then started on the scan enable tree::

    worst slack max -923.37
    tns max -6008491.50
    [INFO RSZ-0094] Found 37963 endpoints with setup violations.
           0* | ... | -923.373 | -193907.8 | -5995144.0 | 37963 | u_apb_regs\/committed\[48\]$_DFFE_PP_/SE

With the port free, every ``SE`` pin and clock-gate test enable is timed against the 1 ns core clock
from the port's 500 ps input delay, which the sign-off modes never do: the functional mode holds
the port at 0 and the shift mode runs at 10 ns. The run was stopped during its first setup pass.

The flow now cuts setup from ``scan_enable`` in its own settings (``flow/scripts/clocked_sdc.tcl``)
and keeps the port free for hold. The committed SDC files are unchanged.

==================================  ============  ==============
after the tree, before repair       port free     setup cut
==================================  ============  ==============
worst setup slack at SS             -923 ps       -442 ps
total negative slack                -6,008 ns     -844 ns
failing endpoints                   37,963        6,690
==================================  ============  ==============

Not checked here: the shift mode's own setup, which only the sign-off run times.
