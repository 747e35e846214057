Chasm-ASRC
==========

.. toctree::
   :maxdepth: 2

   plan
   interface
   design_review
   integration
