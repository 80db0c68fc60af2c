=============
richelieu-TCD
=============

The template correlation detector ``tcd``, its specification, interface and
integration notes, and the results of the plan's design reviews.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
