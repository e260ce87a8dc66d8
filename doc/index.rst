Bittern-CFD
===========

Bittern-CFD is the 32-channel constant-fraction timing block of a calorimeter
readout chip, built in IHP SG13G2 as four 8-channel partitions and a top.

.. toctree::
   :maxdepth: 2

   specification
   interface
   plan
   integration
   scan
   verification
   design_review
   release
