.. ============================================================================
.. port_interval.rst : tile interval at 100 MHz ports, per-tile trace
.. ============================================================================

=========================================
Bench Run: Tile Interval at 100 MHz Ports
=========================================

The port-rate half of the bench's workload run gives 5,709 core cycles per
tile for Hextile and 7,296 for ZRLE between frame starts at the pins, while
the encoder's capacity is 1,356 and 5,062 and the video port allows one tile
every 4,836 cycles. The run was repeated at commit d2c5d09 with a per-tile
trace of slot fills, holds, releases and frames, to find where the interval
goes. The RTL and the bench are those of commit f79f275, which gave the same
figures.

The trace module is bound into the bench only by the trace build, because
the bench itself must not reach into the chip or write files. The build is
the one of the bench script, with the trace added and two build jobs:

::

   python3 scripts/tile_trace.py --run /var/cache/rfbe-build/h_port/run
   # runs: obj/rfbe_tb +test=workload +port_rate +verilator+rand+reset+2
   #       +verilator+seed+7 +tile_trace=port_rate.trace +period_ns=8.47

The run prints the same figures as without the trace, and its report passes
its own checks (slot holds add up to ``BUSY_CYCLES``, every event present):

::

   FIGURE hextile_port_cycles_per_tile 5709
   FIGURE zrle_port_cycles_per_tile 7296
   interval between frame starts          7296 core cycles per tile (167791 over 23)
     video transfer                       4834
     video port held for a slot           2429 (55866 cycles in all)
     first and last tile latency            33
   tile  22 waited  25753 cycles (21795 video cycles) for tile 20, held 30587 cycles:
     analysis 1024, output not taken 27511, output FIFO full 101, 6550 bytes at the
     port (7733 cycles)
   tile_trace: PASS

Cause
-----

The capacity is a mean of slot holds, but at the ports every tile takes
about 4,836 cycles of video transfer however short its hold, and with two
slots a hold longer than that keeps the video port waiting for its excess.
The interval is therefore the video transfer plus the excess of the long
tiles.

In Hextile the excess comes from the four raw tiles 18 to 21. Each frame of
8,470 bytes takes 10,000 cycles at the stream port (0.847 bytes a cycle, as
specified), and the slot is held for it, since raw subtiles are read from
the slot as the port drains them. In ZRLE the stream port is not the limit.
The photo tiles 20 and 21 go raw (8,193 bytes) into the deflate, whose input
is not ready for 27,511 and 28,976 of the 30,587 and 31,885 cycles they hold
their slot, 3.6 to 3.8 cycles a byte. The horizontal gradient, tile 18,
holds for 7,864 cycles.

No stall outside the two-slot rule was found. Slots are refilled in the
cycle after their release and tiles are taken in the cycle after their slot
and the encoder are free (0 cycles lost in both passes). ZRLE releases follow
the last slot read by 6 to 10 cycles. Hextile tiles 7, 9, 13, 15, 17 and 23
are released 43 to 445 cycles after their last read, because
``tile_settled`` in ``rfbe_hextile`` waits for the merger to finish the last
subtile, and that merge waits for the emitter. None of these fell while the
video port was waiting, so they cost nothing here. The wait is needed as
long as the merger can still cut the last subtile to raw and read the slot
again.

The main figures are listed below, in core cycles per tile.

.. table:: Figures of the run (commit d2c5d09)

   ==================================== ========= ========
   Figure                               Hextile   ZRLE
   ==================================== ========= ========
   Capacity, ports fast                 1,356     5,062
   Mean hold at 100 MHz ports           2,797     5,062
   Interval at the pins                 5,709     7,296
   Video transfer                       4,833     4,834
   Video port held for a slot           895       2,429
   First and last tile latency          -20       33
   Holds over 4,836 cycles              4         4
   ==================================== ========= ========

A model of the slots, fed with the measured holds and a fill of 4,836
cycles, gives 5,709 and 7,297 cycles with two slots and 5,549 and 7,107 with
any number, because the photo tiles lie near the end of the 24 tiles. For
the ZRLE holds repeated 20 times it gives 7,172 cycles with two slots, 6,865
with three, 6,258 with six and 5,073 with unlimited slots. These model
figures are estimates, and no RTL with more slots was run.

The run also showed one figure of the documents to be wrong. 4,096 video
cycles of 10 ns are 4,836 core cycles, not 4,833, and the trace shows fills
of 4,835 to 4,836 cycles. Design Specification section 9 is corrected, while
Interface Specification sections 3.2 and 4.3 still give 4,833.

Not checked
-----------

- One workload of 24 tiles and one seed. The interval depends on the mix and
  order of tiles, and no other order was run.
- The deflate's rate on photo tiles was measured, not judged. No document
  states a rate a byte, and the candidates tried per position were not
  counted.
- The trace build is not run in CI. The report's own checks are, on the
  cases in ``tests/cases/tile_trace``.
- Gate-level runs were not made with the trace, which names RTL signals.
