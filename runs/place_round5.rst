.. ===========================================================================
.. place_round5.rst : placement with scan enables on the shift select
.. ===========================================================================

==============================
Placement, round 5
==============================

Round 5 ran the flow of round 4 with one change in the scan swap: the SE pin
of every scan flop now takes the shift select (``test_mode & scan_en``, the
net that drives the group clock muxes) instead of the ``scan_en`` port. The
specification, section 4.2, states that ``scan_en`` alone changes nothing
while ``test_mode`` is low, and the bench's ``random`` run holds it high
through traffic, which a netlist with SE on the port would fail.

The RTL and synthesis were those of round 4 (59,862 cells), so only the
stages from the scan swap on ran again. The select is one AND gate, which
repair buffered as a tree under the flow's fanout limit of 24.

.. code-block:: text

   wns max -150.72        (after global placement)
   tns max -14753.33
   worst slack max 0.76   (after detailed placement and repair)

.. table:: Round 4 against round 5

   ================================  ===============  ===============
   Figure                            Round 4          Round 5
   ================================  ===============  ===============
   cells at synthesis                59,862           59,862
   placed WNS, flow constraints      +0.42 ps         +0.76 ps
   cell area                         8,418 um2        8,409 um2
   utilisation of the L              50.5%            50.5%
   floorplan check                   9 of 9           9 of 9
   ================================  ===============  ===============

Hold, the sign-off modes one by one and the Vt mix were not measured in this
round; round 4's figures stand for them. The picture is
``runs/place_round5.png``.
