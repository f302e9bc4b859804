900 MHz grade, second repair on the routed block
================================================

Run 35 is the grade's second repair (`ECO_SECOND_REPAIR=2`, c5394b3, with the retry fix of 47b0abd) on run 33's
in-place repair and its extraction, run by hand with the stage's two commands in a copy of run 33's results
(variant f900g), so that run 33's database stayed as it was for its sign-off. A first attempt, inside
`make f900-final` for run 33's own folder, had stopped at the first access-point failure, because the retry read
the first pass's log instead of its own (fixed in 47b0abd).

::

    eco: worst setup slack 0.8 ps
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0032] Inserted 117 hold buffers.
    eco: 118 instances new, moved or resized, wires of 0 nets removed
    [INFO DRT-0199]   Number of violations = 966.
    [INFO DRT-0199]   Number of violations = 734.
    [ERROR DRT-1231] Pin u_update1.g_row\[3\].row_q\[123\]$_DFF_P_/SE does not have access point
    eco: attempt 1 stopped at u_update1.g_row\[3\].row_q\[123\]$_DFF_P_/SE, wires of 5 nets on u_update1.g_row\[3\].row_q\[123\]$_DFF_P_ removed
    [INFO DRT-0199]   Number of violations = 1752.

The repair found the slew miss as one net and inserted 117 hold buffers for the flow's FF hold of -1.5 ps
against its 8 ps margin. The incremental route is slow on this block: each of its iterations took about 15
minutes on eight threads, and it left 734 violations after two, where release 1.0's full route fell from 5,506
to 266 in its third. After the retry it began again at 1,752. The run was stopped there, to leave memory to
run 33's sign-off, so it has no routed result.

Open: whether this repair routes clean, and what it costs at sign-off. The script's own count of nets whose wires
it removed was 0 for 118 changed instances; why it found no wire on those nets was not traced. A narrower fix, a
buffer on the one net alone, was not tried.
