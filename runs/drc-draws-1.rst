drc-draws-1: the sign-off's DRC on further draws of windows
============================================================

The sign-off command runs the kit's DRC deck on a random draw of 168 of the
die's 840 windows of about 10 um, and its ``--seed`` option draws others. On
the build of signoff-6 (clean checkout of 9dcdb5a, the layout of release 1.1)
``make drc-draws`` ran ``signoff run signoff/nbr.toml --only drc --seed N``
for N = 1 to 13, in two loops of seven cores each, about ten minutes a draw.
``make drc-windows`` then placed every window file of the 14 draws (the whole
sign-off's and the 13 seeds') on the die's grid (``drc-draws-1.txt``).

* Every draw passed the drc check: 3 of 3 items, no marker outside the rules
  that stock blocks break too.
* Together the draws covered 539 of the 840 windows (64.2%), against 168
  (20.0%) for the sign-off alone. The draw is not uniform: the first seed
  added 101 new windows, the last ones 8 to 14 each.
* Of the 301 windows never drawn, 184 lie more than 60% under SRAM macros,
  whose layout is a black box to the deck. 111 are free of SRAMs (less than
  20% under them): mostly the south strip east of the host pins, below the
  port engines' SRAMs, which holds few cells (the dark band of the layout
  picture), and the windows on the die's west and east edges.

So the deck has still not run on about a third of the die, 111 of those
windows with standard-cell rows in them. More draws add about ten windows
each; a run of the deck on every window is not something the sign-off
command offers.

The count was seen to fail on a bad input: ``make drc-windows-bad`` gives it
one window file twice as one draw, and it fails.
