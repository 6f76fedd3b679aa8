================================================
r32: release 1.3 rebuilt, hold cells classified
================================================

Run r32 rebuilds release 1.3 from its commit, 7704903, in a fresh clone into an empty build
folder with ``make finish``, and classifies the hold cells of its final netlist with
``scripts/hold_cells.py`` (commit 33d32eb). The final DEF and netlist are byte for byte those of
r29, the release run of 1.3, so the count holds for that release.

In release 1.3 every repair named its cells ``hold<n>``, with no stage. The script therefore took
each cell's stage from the first of the clock stage's and route stage's DEF files that holds it,
and split each stage in creation order by the counts that its log gives, since a repair numbers
its cells in that order within one session (``--split clock=clock_setup:5,clock_placement:4543,
clock_trial:2135 --split route=route_setup:1,route:12``). Spare cells are never counted.

::

    hold_cells_total 6696
    hold_cells_endpoint scan_input 4717
    hold_cells_endpoint data_input 1933
    hold_cells_endpoint mixed 42
    hold_cells_endpoint logic 4
    hold_cells_parting scan_input higher 4697
    hold_cells_parting scan_input same_gate 12
    hold_cells_launch data_input port 1412

.. list-table::
   :header-rows: 1

   * - Class
     - Hold cells
   * - scan inputs
     - 4,717 (3,287 on the placement estimate, 1,421 on the trial route, 5 at the clock stage's setup repair, 4 at the route stage)
   * - data inputs
     - 1,933 (1,412 behind input ports, 516 behind registers, 5 behind logic)
   * - loads of several classes
     - 42
   * - inputs of other logic
     - 4
   * - macro pins, output ports
     - 0
   * - cells
     - HB1 5,685, HB2 547, HB3 240, HB4 217, BUFx2 7

Scan inputs are the main class, so the fixes keep their planned order. Of the 4,717 cells on scan
inputs, 4,697 sit on links whose launch and capture clock paths share no clock gate and part 2 to
5 levels above the leaves, 12 on links under one gate, none under one leaf, and 8 behind
``scan_in`` ports. The summary is committed as ``runs/hold_cells_baseline.txt``, the baseline of
``make check-hold-cells``.

The script was seen failing on a netlist cut short, on a master that no LEF holds, on a split
that does not sum to its stage, on a hold cell renamed as a spare with the splits given, and on
a missing or unreadable baseline. Renamed as a spare without the splits, the cell simply drops
out of the count, 6,695, which the split check catches.
