Rules reports of release 1.1
============================

Excerpts of the reports that ``make rules`` wrote on the release 1.1 layouts
(``build/checks/rules/NAME.rst``). The full reports give the method, the
inputs and the layers and tracks read. The summary lines of ``make checks``
in that run were::

   rules sdfec_tile: padding breaches 0 (11607 padded cells), reserved M7 tracks not applicable (M7 shapes 0), trunk wire off M5-M6 0.00 um on 0 nets (160 trunk nets)
   rules sdfec: padding breaches 0 (3065 padded cells), shapes on reserved M7 tracks 0 (1483 tracks), trunk wire off M6-M7 0.00 um on 0 nets (58 trunk nets)

sdfec_tile
----------

::

   The tile ``sdfec_tile`` meets the manufacturing rules of the specification
   (section Manufacturing rules) in its routed layout. Every count below must be
   0, and is.
   ==============================  =====  =====  ==============
   count                           found  limit  result
   ==============================  =====  =====  ==============
   padding breaches                0      0      pass
   shapes on reserved M7 tracks    n/a    0      not applicable
   M7 shapes in the tile           0      0      pass
   trunk wire off M5-M6 (um)       0.00   0      pass
   trunk nets with wire off M5-M6  0      0      pass
   ==============================  =====  =====  ==============

sdfec
-----

::

   The top ``sdfec`` meets the manufacturing rules of the specification (section
   Manufacturing rules) in its routed layout. Every count below must be 0, and is.
   ==============================  =====  =====  ======
   count                           found  limit  result
   ==============================  =====  =====  ======
   padding breaches                0      0      pass
   shapes on reserved M7 tracks    0      0      pass
   trunk wire off M6-M7 (um)       0.00   0      pass
   trunk nets with wire off M6-M7  0      0      pass
   ==============================  =====  =====  ======
