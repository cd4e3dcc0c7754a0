.. ============================================================================
.. index.rst : document set of samaipata-l2p
.. ============================================================================

=============
samaipata-l2p
=============

Samaipata-l2p is the logical-to-physical map prefetch engine of a DRAM-less
SSD controller. It translates LBAs into PPAs from a cache of 48 map
segments, answers four lookups per cycle on hits at 130 MHz, fetches missing
segments from flash over a source-synchronous fill port and writes dirty
segments back over a second one. It is built as one flat block in IHP
SG13G2.

The block is described by the documents below.

================================= ==========================================================
Document                          Content
================================= ==========================================================
design specification              units, clocking, pipeline, bank map, rings, ordering and
                                  replay rules, resets, floorplan, budgets, verification
interface specification           ports, beat fields, response codes, latency, registers,
                                  frames, CRC-32, resets at the ports
integration notes                 clocks, reset sequencing, dispatcher and PHY obligations,
                                  pin sides, boundary timing, hand-off views
design review                     findings of the plan review and the runs that cover them
================================= ==========================================================

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
