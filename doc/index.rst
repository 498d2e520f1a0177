Sankuru-MEE
===========

Sankuru-MEE is an eight-slice memory encryption and integrity engine in ASAP7
at 1.1 GHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
