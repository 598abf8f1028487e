First synthesis and the choice of N_CTX
=======================================

The plan sets ``N_CTX`` once, after the first synthesis, to the value in 64 to 84 that brings the partition nearest 24,000 cells.

=============  ========  =======  =============  ==============================
N_CTX          Cells     Flops    Cell area um2  Source
=============  ========  =======  =============  ==============================
80 (planned)   45,048    21,119   13,367         port-synth-ctx80
84             65,105    n/a      n/a            trial, before the row clock gates
64             40,975    19,050   n/a            trial at f43c5b7
64 (chosen)    41,055    19,055   12,503         port-place-ctx64
=============  ========  =======  =============  ==============================

We set ``N_CTX`` to 64. It is still 1.7 times the 24,000 cells of the requirements' estimate, and every port keeps its 80 tributary slots, since a context may own several. The count is dominated by storage the plan requires: the 64 contexts' ingress state (81 bits each, two read ports), the egress context table, the two crossing FIFOs of 16 words by 135 bits, the three 4-entry write queues and the 32-entry release queue. One flop costs an inverter too, because the kit's scan flops have only an inverted output and every register keeps its polarity for the equivalence proof.

An earlier version of the RTL gave 64,721 cells at 80 contexts. Row clock gates on the context tables (about 225 of them) and the calendars moved into 48 spare SRAM words took it to 45,048.

The flop count also decided the scan plan. At 1,000 flops a chain, the partition's 18,601 fab_clk flops alone needed 19 chains and the top's 30,099 needed 31, against 16 each that the scan ports give. The plan now allows 2,200 flops a chain, and the partition's longest chain holds 1,431.

The top (with the partitions as black boxes) came to 119,345 cells and 30,292 flops, against the requirements' 18,000 and the locked limit's 36,000. Its deskew FIFOs (8,282 flops), bank write queues (10,760), dispatch delay lines (3,252) and read returns (2,108) are all fixed by the plan. The size check of the top is open with this figure.
