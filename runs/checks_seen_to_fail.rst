Checks seen to fail on bad inputs
=================================

Each check that the project writes was run once on a deliberately broken input, outside the repository.

- The floorplan and scan check, on a copy of the placed partition DEF with SRAM 1 turned R0 and ``demap_data[0]`` moved to the south edge, gave two FAIL lines (orientation and pin side) and exit 1.
- The flow stopped on a constraint naming a port that does not exist, on 5,416 unconstrained endpoints of an early constraint file, on an unconnected supply pin, and on a macro left unfixed, turned R0 and overlapping its neighbour.
- The equivalence proof of the placed partition, on a copy of the netlist with the inverter that drives ``cfg_rdata[3]`` swapped for a buffer, ended NOT-EQUIVALENT (exit 1) with a 9-frame counterexample at ``cfg_rdata[3]``, after 4 min 23 s. With an internal AND2 swapped for an OR2 it gave no answer within its 600 s budget (exit 2), which also fails.
- The protocol models each have a negative case (a merge into a queue entry written in the same cycle, and ``wdone`` before the queued words are written) that ``make model`` requires to fail with the data invariant.
