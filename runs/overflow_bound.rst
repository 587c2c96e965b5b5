Short-line overflow bound
=========================

A short line is padded at one pair a core cycle, and no beat is popped from
the camera FIFO meanwhile. A burst that comes early enough after it fills
the FIFO's 8 entries, sets ``STATUS.OVERFLOW`` and stops acquisition. We
measured how early on the RTL at both grades, for the condition stated in
the interface note (section Camera input).

The bench (``runs/overflow_bound/overflow_bound_tb.sv``) drives the top's
ports alone. It sets ``TRIG_PERIOD`` to the full line rate and
``CAM_WINDOW`` to 250, starts acquisition and answers every trigger with a
full line 35 cycles after it, except trigger 4 (DF(1)), which gets a short
line of L beats 190 cycles after it, and trigger 5, which gets a full line
190 - d cycles after it. The delays count core cycles from the rise of
``trig_line`` to the first beat's camera edge. ``STATUS`` is read once the
lines have passed. ``runs/overflow_bound/sweep.py`` bisects d for each L
between a difference that keeps the FIFO and one that overflows it:

    python3 runs/overflow_bound/sweep.py --work build/overflow_bound/std \
      --simulator "SIM_BATCH --top overflow_bound_tb -f"

with ``SIM_BATCH`` the simulator's batch command of ``tools/sim.mk``, and
``--period-ns 7.143 --trigger-period 723`` for grade 2. Each run takes under
a second.

Results
-------

Smallest delay difference d (core cycles) that overflows the FIFO, at
commit ``2806380``'s RTL (the camera path is that of release 1.3):

======  =========================  =========================
L       Standard grade (658)       Grade 2 (723)
======  =========================  =========================
100     123                        more than 150
200     95                         137
300     67                         97
400     40                         56
470     21                         28
500     12                         17
======  =========================  =========================

The standard grade fits d = 151 - 0.28 L within a cycle, and grade 2
d = 217 - 0.4 L. The slope is the time a beat takes beyond the pair that it
gives the pipeline (10 ns against one core period), and the constant is the
trigger period less the 512 pairs of the line and the pipeline's own delay,
plus the FIFO's 8 entries. The same sweep with ``TRIG_PERIOD`` 700 at the
standard grade and a short line 140 cycles after its trigger gave 111 at
L = 300 and 64 at L = 470, so each cycle of trigger period above the full
line rate raises the bound by one. Moving the short line's delay from 190
to 95 or 140 cycles changed the bound by at most two cycles (the camera
clock's phase against the core's).

The first estimate, 156 - 0.275 L and 222 - 0.4 L, was about five cycles
above what the RTL gives. Near L = 512 the camera's own rule of four idle
cycles between bursts leaves less room than the bound, so no overflow of
this kind can occur there at the full line rate. The sweep is not a test
and runs neither in CI nor in ``make signoff``.
