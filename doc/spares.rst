=======================
Tile binner spare cells
=======================

The routed design carries spare cells so that a later revision can change the logic in metal and vias
alone. Every 100 x 100 um window of the standard-cell rows has an island of one NAND2, NOR2, XOR2,
MUX2, inverter and buffer at drive strength 1 and one plain flip-flop. Islands of XOR2 cells stand
at the cells that the A1 changes' gates feed: 12 at each fold's sweep selects, 20 at the check
signature's low registers and 12 at the ``near_full`` register of the list writer. Each island has its own ``sky130_fd_sc_hd__conb_1``,
whose low output ties every input of the island's gates and the flip-flop's data input. Gate outputs
are left open. The flip-flop's clock pin is a leaf of the core clock tree. How the islands are sized
and placed is given in the *Tile binner specification* under "Spare islands".

A0 holds 3,372 spare cells (runs ``rel7`` to ``rel10``): 414 window islands, placed and fixed before the
clock tree, the four XOR islands and 418 tie cells.

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Count in A0
   * - NAND2, NOR2, MUX2, inverter, buffer
     - ``nand2_1``, ``nor2_1``, ``mux2_1``, ``inv_1``, ``buf_1``
     - 414 each
   * - XOR2
     - ``xor2_1``
     - 470 (414 in the window islands, 56 in the XOR islands at the seed selects and the near-full register)
   * - Flip-flop
     - ``dfxtp_1``
     - 414
   * - Tie cell
     - ``conb_1``
     - 418


Spare-cell map
==============

``doc/spare_map.txt`` lists every spare of A0, one a line. It is generated from the final database
by ``scripts/spare_map.tcl``, so you should never edit it by hand. To rebuild it, run::

    make spare-map          # writes build/checks_a1/spare_map_a0.txt and compares it with doc/
    make spare-map-doc      # copies it into doc/spare_map.txt

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - ``type``
     - Cell kind (``nand2``, ``nor2``, ``xor2``, ``mux2``, ``inv``, ``buf``, ``dff`` or ``tie``)
   * - ``master``, ``instance``
     - Library cell and instance name
   * - ``x_um``, ``y_um``
     - Origin of the cell in um
   * - ``window``
     - Column and row of its 100 um window
   * - ``a0_state``
     - Value on each input in A0 (``0`` for tied low, ``clock`` for the flip-flop's clock). A spare
       that A0 already uses is marked ``USED``, and the map fails on it
   * - ``change``, ``a1_nets``
     - With A1's database, the change that uses the spare and its A1 nets by pin, else ``-``

``make spare-map-a1`` writes the same table with A1's changes filled in, as
``build/checks_a1/spare_map_a1.txt``. A spare whose ``change`` column reads ``-`` there is still free.


Finding a free spare
====================

To find the nearest free spare of a kind from a point, sort the map's free rows of that kind by their
distance from the point. For the three XOR2 cells nearest to (1800, 700) um::

    awk -v x=1800 -v y=700 -v kind=xor2 \
        '$1 == kind && $8 == "-" { printf "%8.1f %s %s %s\n", sqrt(($4 - x)^2 + ($5 - y)^2), $3, $4, $5 }' \
        build/checks_a1/spare_map_a1.txt | sort -n | head -3

On A0's map (``doc/spare_map.txt``, run ``rel10``) the first line is ``8.8 spare_u_checker_seed_xor_4
1794.00 693.60``. Use the A1 map once A1 exists, so that spares which A1 already uses are left out. The distance is taken between cell
origins, so allow for the width of the cell when you estimate the length of a wire.


Checks of a metal-only revision
===============================

A1 may reconnect spare cells and change metal and vias only. Two checks hold it to that, and each has
a self-test that must fail.

.. list-table::
   :header-rows: 1

   * - Target
     - What it checks
     - Self-test
   * - ``make spare-count``
     - Every instance keeps its name, master, location and orientation. Every spare
       whose connections differ from A0 is given to change 1 (near-full compare) or change 2 (seed
       XOR), and neither uses more than 30 spare gates
     - ``make spare-count-selftest`` builds a database from A0 with a cell moved, resized,
       re-mastered, added and removed, and 31 spares on the seed change, and expects each failure
   * - ``make layout-xor``
     - The GDS of A1 matches A0 on every layer through li1, with the macros and cells included
     - ``make layout-xor-selftest`` moves one NAND2 of A0's GDS by two sites and expects a difference

The spare count gives a reconnected spare to a change by the names around it in A1. Spares that share
a net form one group. The count reads the names of the group's nets, of the ports and cells on them,
and then, up to three cells deep, of the nets and cells through logic to the next registers and
macros. At the first depth where these names include ``near_full``, ``prim_ready`` or
``u_list_writer``, the group belongs to change 1. Where they include ``seed``, ``clear_tile``,
``check_tile``, ``u_fold_a``, ``u_fold_b`` or ``u_checker``, it belongs to change 2. Where both sets
of names appear and neither has twice the hits of the other, the group is left unattributed, and the
count fails. Tie cells are listed apart and are not counted as gates.

The layout XOR takes its layer names from the kit's KLayout layer properties. It compares every layer
of either GDS except mcon, the metals and vias above li1 and the layers over the top metal, so a layer
that the properties don't name is compared as well. Text labels have no area and are not compared. It
also fails when a layer that every standard cell draws (nwell, diff, tap, nsdm, psdm, poly, licon1 or
li1) is empty in A0.

Until A1's database exists, ``make a1-standin`` builds a stand-in from A0 in
``build/checks_a1/standin``. Its database inserts one spare XOR from the near-full island as a buffer
in front of the ``near_full`` register and one from a seed island in front of a fold's seed input. Its
GDS is A0's with one met1 wire removed and one met2 wire added. Run the checks on it with
``VIEW_A1=build/checks_a1/standin/6_final``.
