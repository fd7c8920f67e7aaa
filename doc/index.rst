Titanite-BTI
============

Titanite-BTI is the bolometer tomography inverter in a tokamak's radiated-power control processor. It inverts 64 bolometer chord powers onto a 16 x 32 pixel grid in every 2 kHz frame, and it is built in IHP SG13G2 at 125 MHz as four hardened partitions around a top-level spine.

.. toctree::
   :maxdepth: 2

   specification
   interface
   floorplan
   design_review
   integration
   release_notes
