.. ============================================================================
.. r04_first_route.rst : partition routed with the LEF's wire RC
.. ============================================================================

==================================================
Run r04: First Route of the Partition, LEF Wire RC
==================================================

The partition was taken through global routing with repair, detailed routing,
antenna rounds and extraction with the routing stages of commit 54a31ef,
before the fitted RC of the same commit went in. The placement and
global-route estimates used the technology LEF's wire resistance and
capacitance.

Global route and its repair ended with the partition met at the slow corner.
Extraction of the routed layout then showed 2.7 ns of setup misses.

::

   FLOW: global route, after repair
   worst slack max 0.004
   worst slack min 0.051

   final   func   slow    -2.709   -589.113   (flow, nominal extraction)
   fail setup/bist/slow_1p08V_125C: -3.1703 ns ... u_engine/queue_write[2]_reg/Q
        to u_engine/entry_old[0][2]_reg/D; 775 of 8317 endpoints miss, by 812.5 ns in all

The worst path held an ``sg13g2_xnor2_1`` with a 1.49 ns slew into 0.114 pF
and an ``sg13g2_nand2_1`` into 0.110 pF. Neither net broke a limit in the
estimate, so repair had left them alone. ``flow/rc_fit.py`` fitted each
layer's resistance and capacitance per micron to the extracted SPEF from the
routed lengths in the DEF (13,686 nets of 20 um or more, median capacitance
error 10.5%).

.. table:: Wire capacitance per micron, LEF against the fit

   ======== ============== ==============
   Layer    LEF (fF/um)    Fitted (fF/um)
   ======== ============== ==============
   Metal2   0.093          0.149
   Metal3   0.092          0.158
   Metal4   0.092          0.141
   Metal5   0.091          0.174
   ======== ============== ==============

The LEF's figures are from its ``CAPACITANCE CPERSQDIST`` at minimum width
and twice its ``EDGECAPACITANCE``. The sign-off command's own run on this
layout gave 303.3, 270.8 and 238.3 pF of wire at its slow, typical and fast
corners, 12% either side of the nominal extraction. The flow now sets the
fitted values by ``set_layer_rc`` and ``set_wire_rc`` from placement on, scaled
by 1.12 at the slow corner and 0.88 at the fast one. Run r05 is the result.

Not run on this layout: GDS, DRC, LVS, IR drop and the rest of the sign-off
command.
