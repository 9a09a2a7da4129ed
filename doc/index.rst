Seeding board
=============

.. toctree::
   :maxdepth: 2

   spec
   formats
   timing
   clocks
   budgets
   interface
   pins
   design_review
