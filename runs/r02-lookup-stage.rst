Run 02: lookup moved ahead of compare-and-select
================================================

After the lookup moved to the parent-data stage, synthesis gave 110,750
cells (101,517 without buffers and ties) and placement on the same outline
gave a worst setup slack of -3.58 ns in ``func`` and ``mbist`` and -0.56 ns in
``shift``, with hold at -0.54 ns before any repair.

.. code-block:: text

   u_labeler.select_link_root[17]   required 7.90  arrival 11.48  slack -3.58

The path was the 512-way read of the link table in one stage: the row-buffer
label selects among 512 entries of 10 bits, and its bits fan out to several
thousand multiplexer inputs.

Fix: the read was split over two stages (commit of the same name): the
parent-read stage registers the 16-entry group that holds the label, and the
parent-data stage picks the entry and applies the link written between the
two edges. A unit bench run without that correction failed at once ("update
to dead label"), so the correction is exercised.
