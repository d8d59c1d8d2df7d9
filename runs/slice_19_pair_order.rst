Slice run 19: the pair order reversed
=====================================

1. Run
------

Slice run 17 found the order state (``u_state``, 3,349 of the 4,939
registers) spread under the four western register files, with the order and
merge logic that reads it at the spine edge beside the order list, and the
sample-store datapath in the same band. This run reverses the pair order,
west to east order list, park buffer, sample-store bank 0, sample-store
bank 1, so that the order list and its merge logic stand at the west end
over the state, and the store banks next to the pins that bring the color
and take the resolved pixel. The order list still stands nearest the merge
logic. Everything else is the flow of commit 86e3d2a (row along the north
core edge). It was built by the make rules on 2026-12-27 from the
synthesized netlist of slice runs 14 to 18, at four threads, to the end of
the first global route. The floorplan check's pair-order rule fails on it,
as it must.

2. Results
----------

=========================================  ====================  ====================
Figure                                     Order of run 16 C/E   Reversed (this run)
=========================================  ====================  ====================
Placement: setup, TNS                      -1.72 ps, -1.72 ps    -46.17 ps, -1,141 ps
Routability estimate of the placer         854 (16.0% of         881 (16.0% of
(first iteration)                          tiles)                tiles)
Placement probe (20 extra iterations)      2 overflowed, 52.2%   1,111 overflowed,
                                                                 52.4%
Clock tree: setup, hold                    +0.02, +9.89 ps       +0.23, +9.26 ps
First global route (30 extra iterations)   0 overflowed, 53.9%   1,072 overflowed,
                                                                 54.6% (M2 454,
                                                                 M4 481)
=========================================  ====================  ====================

The stage stopped on [ERROR GRT-0116]. The overflowed tiles are horizontal,
at x 60 to 130 um and y 60 to 90 um, along the south edge of the register
files of the eastern half, where the store pairs now stand.

3. Reading
----------

The store pairs' write and read data (64 bits each way for each of the four
store files) now meet the band beside the pins, where the input and output registers of every port also stand, and the
horizontal layers under the row overflow there. The order of slice run 16
stays.
