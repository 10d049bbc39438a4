=====================================
Trial 1: first synthesis at 11 bits
=====================================

The first full-size netlist, ``WORD_BITS`` 11, with the engines before their
setup clock gate. Synthesis gave 114,866 cells, and placement 117,935
instances (117,925 cells and taps, 10 macros) with 13,776 um2 of standard
cells. That is more than twice the 50,000 placed cells that the customer
estimated, and it fills the first estimate's core of 191 by 119 um to about
76%, so the flow's core was enlarged to 237.6 by 148.5 um (1.6:1) before this
placement. Utilization there was 51%.

Setup after detailed placement was met (worst slack +17.9 ps). Fast-corner
hold before repair was -5.0 ns in total, mostly macro inputs, which the
macros' 50 ps hold requirement makes expected at this stage.

What followed:

* The sizing rule set ``WORD_BITS`` to 10, the length nearest 50,000 cells.
* The engines' per-block tables moved onto a setup-only clock gate, which
  removed their hold multiplexers (about 3,500 cells an engine).
* The plan's size and outline were corrected from these counts.
