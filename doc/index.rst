dirslice
========

``dirslice`` is a directory cache slice for the coherence controller of a
multi-socket server processor, on ASAP7 with signals and supply on M1 to M7,
at 900 MHz.

.. toctree::
   :maxdepth: 1

   interface
   specification
   design_review
   integration
   models
   verification
   floorplan
