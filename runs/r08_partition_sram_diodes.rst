.. ============================================================================
.. r08_partition_sram_diodes.rst : partition with diodes at its SRAM inputs
.. ============================================================================

=================================================
Run r08: Partition with Diodes at its SRAM Inputs
=================================================

The stricter antenna deck had read three nets of the partition over the
limit of 200 in run r07. Each ends on a gate inside an SRAM macro:

.. table:: Strict antenna markers of run r07 in the partition

   ====================== =========================== ====================
   Marker (partition um)  Pin                         Cumulative ratio
   ====================== =========================== ====================
   (1237.5, 622 to 629)   ``u_hist`` ``A_ADDR[6]``    230 and 256
   (651.4, 589 to 591)    ``u_link0`` ``A_DIN[51]``   200.06
   ====================== =========================== ====================

The router's own check passes these nets, because the driver's diffusion
joins them on Metal4 and it credits that diffusion to every layer. The
SRAM's address and control inputs already carry 38 to 69 times their gate
area in the macro's own metal (``ANTENNAPARTIALMETALAREA`` in its LEF),
against 4 to 9 for data and mask inputs. Global routing now places a diode
beside each address and control input of every SRAM (100 at each level)
and legalizes them before routing.

The partition was routed again with that change and the synthesis of run
r06 (flow of commit 39a4f3c, ``flow/synth.tcl`` of commit 956bb1b), and the
sign-off command ran on it in full:

::

   SIGNOFF OPEN rfbe_deflate (not signed off): 28 passed; open: rtl

.. table:: Partition before and after the SRAM diodes (flow's final report)

   ============================== =============== ===============
   Item                           r06             r08
   ============================== =============== ===============
   Setup, slow, nominal RC        +0.213 ns       +0.222 ns
   Hold, fast, nominal RC         +0.015 ns       +0.042 ns
   Antenna rounds after routing   0               1
   Sign-off checks passed         27 of 28        28 of 29
   ============================== =============== ===============

The strict antenna deck was not run on this layout, since run r09 replaced
it within the hour. Its result on the layout of run r09 is in that record.
