.. ===========================================================================
.. index.rst
.. Contents of the shredder documents
.. ===========================================================================

============
Alliston-PBS
============

Alliston-PBS is a Protocol Buffers columnar shredder in ASAP7 at 1.35 GHz,
with ``N_LANES`` field lanes and 28 SRAM macros (``N_LANES = 4`` in this
revision). It turns a 256-bit stream of length-delimited records into column
tuples on a 640-bit output link, with its schema loaded over a register ring.

The documents are listed in the table below.

=================================  =============================================
Document                           Contents
=================================  =============================================
Interface specification            Ports, registers and behaviour at the boundary
Design plan                        Units, memories, clocks and resets, timing,
                                   floorplan, power, ECO and verification
Integration notes                  Pins, clocks, reset, ring, schema load and
                                   port budgets for the chip
Design review                      Faults found in the plan, fixes and covers
=================================  =============================================

.. toctree::
   :maxdepth: 2

   interface
   plan
   integration
   design_review
