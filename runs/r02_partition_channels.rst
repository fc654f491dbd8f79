Partition channel width
=======================

The first floorplan of ``prf_part`` sized the core at 54% utilization from
the synthesized cell area (1,380 um2), which gave channels of 18 um between
the macro columns. Each floorplan below was placed and globally routed with
the same netlist (``make part-congestion``), and the congestion report and
the picture were read after each.

.. list-table::
   :header-rows: 1

   * - Channel
     - Held at the channel foot
     - Die over 100% routing use
     - WNS after global route
   * - 18 um (54%)
     - nothing
     - 29.5%
     - -705 ps
   * - 26 um
     - nothing
     - 1.0%
     - -424 ps
   * - 26 um
     - W2, W3 and LVT
     - 24%
     -
   * - 30 and 34 um
     - W2, W3 and LVT
     - 20.4% and 15.2%
     -
   * - 26 um
     - W2 only
     - 6.4%
     - -92 ps
   * - 28 um
     - W2 with its valid bits
     - 2.6%
     - +88.6 ps

At 18 um the congestion sat at the channel mouths, where the write-back pin
nets enter the band and the channel logic leaves it. Without a fence the
placer put W2 beside the macros up the channels, and each write-back net
then ran up the channel and back, about 270 um, which cost the slack. Holding
W3 and the LVT in the band as well overfilled the band: their 1,536 flops
take more rows than the band has beside the W2 copies. The chosen floorplan
holds W2 (432 flops a copy) in an exclusive region at the foot of each
channel and leaves W3 and the LVT to the placer, with 28 um channels. The
remaining overflow is horizontal, at the band's centre where the pins
are: 14 wires where 12 tracks fit (tools/log_excerpts.rst).

The partition outline is 90.342 x 126.9 um at 45.1% utilization, below the
54% target (open item). Detailed routing was not run in this round.
