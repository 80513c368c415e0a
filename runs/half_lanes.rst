===========================
First-half lanes (S2 to S4)
===========================

The specification asks for the split between the halves, ``FIRST_HALF_LANES``, to be set
within 4 to 6 so that the cell count comes nearest 50,000. The same RTL was synthesized
three times with the same settings, changing only the parameter.

==================  ========  ========  ========
FIRST_HALF_LANES    4 (S3)    5 (S2)    6 (S4)
==================  ========  ========  ========
Cells with macros   54,161    53,685    53,729
==================  ========  ========  ========

Five lanes gives the fewest cells, so the parameter stays at 5. Every choice is above
50,000 by 7 to 8%. The figures are from synthesis. Placement adds repair buffers and the
scan-enable tree (P3 has 54,530). The design is not padded or cut to reach the estimate.
