Parakeet-MLSE
=============

Parakeet-MLSE is the four-slice PAM4 sequence detector of the oscilloscope
acquisition ASIC. It is built in ASAP7 for an 800 MHz core clock and is
designed to deliver 3.5 symbols per cycle.

.. toctree::
   :maxdepth: 2

   specification
   interface
   floorplan
   design_review
   verification
   integration
