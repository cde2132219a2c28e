.. ============================================================================
.. top_route_2.rst : nlc_top detailed route and routed ECO
.. ============================================================================

=====================================
nlc_top route, run 2
=====================================

The clock-tree database of ``top_cts_2.rst`` was routed again with the
settings of run 1, now with detailed routing on 8 threads in place of 4.
Global routing and its repair gave the same result as run 1 (no overflow,
setup +0.6 ps at SS, hold +9.2 ps at FF). Detailed routing ended clean after
five iterations in 29 minutes, with a peak of 20.5 GB::

    [INFO DRT-0199]   Number of violations = 7062.
    [INFO DRT-0199]   Number of violations = 791.
    [INFO DRT-0199]   Number of violations = 383.
    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 03:39:15, elapsed time = 00:29:26, memory = 17988.54 (MB), peak = 20463.45 (MB)

The first iteration left the same 7,062 violations as on 4 threads and took
10.8 minutes in place of 24. The slow first iteration of run 1 was therefore
the thread count and not a fault of the grid, and the cause of the router's
memory use (18 to 20 GB, against 7 GB for the tile) was not examined.

Extracted timing
================

On the router's extraction, setup held at +3.0 ps and hold fell to -14.4 ps
with 179.2 ps of total negative slack. The worst hold paths run along the
scan chain inside the reduction's R1 registers, whose clock arrivals differ
by 76 ps (217.1 ps at the launching register, 293.6 ps at the capturing
one)::

    Startpoint: u_grad_reduce.grad_r1[1][226]_reg
    Endpoint: u_grad_reduce.grad_r1[1][228]_reg
     217.1  217.1   clock network delay (propagated)
       0.2  284.0 v u_grad_reduce.grad_r1[1][228]_reg/SI (SDFHx1_ASAP7_75t_L)
     293.6  293.6   clock network delay (propagated)
             -14.4   slack (VIOLATED)

These paths are repaired on the routed database by the ECO stage
(``flow/eco.tcl``).

ECO
===

The first ECO put 97 hold buffers and resized cells in, and routed their 194
nets again. Its detailed route left 852 and then 683 violations (M1 and M2
spacing at the new cells' neighbours) and stopped in the third iteration on
two scan-enable pins that had lost their access::

    [ERROR DRT-1231] Pin tile_tap\[132\]_reg/SE does not have access point
    [ERROR DRT-1231] Pin tile_tap\[429\]_reg/SE does not have access point

The ECO now routes again the signal nets of every cell within 1.0 um of a new
or moved cell, clock nets excepted (1,282 cells, 1,668 nets).
