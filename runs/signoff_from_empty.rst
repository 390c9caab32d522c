One make signoff from an empty build folder
===========================================

This record gives the run of ``make signoff SIGNOFF_FLAGS=--record`` in a
fresh clone of the repository with an empty build folder, and the trace
of the top's final timing report in ``shift``, which read hold lower than
sign-off.

1 The top's final report in shift
---------------------------------

Record ``release_1_0`` (section 2) lists the top's final report, whose
timing session loaded the slow and the fast corner together, at +0.1 ps
of hold in ``shift`` at SS, against +5.8 ps from sign-off's ``slack`` check,
and left the cause untraced. The report's session was run again on the
release build's top with the slow corner alone (a scratch copy of
``flow/final.tcl`` with one corner, outside the repository): the worst
path is the same, ``apb_pwdata[24]`` into ``push_chunk[24]_reg/D``, with
the same data path (95.0 ps from the port to the D pin) and the same
capture clock (542.0 ps), and only the input delay's reference differs::

    slow and fast loaded    463.3  clock network delay (propagated)   slack 0.1 ps
    slow alone              468.0  clock network delay (propagated)   slack 4.8 ps

The input delay counts from the register at clk's mean arrival
(``at_mean_arrival`` of the sign-off command's SDC helper, which adds a
``-reference_pin``). With both corners loaded it chose
``host_open_reg/CLK``; with the slow corner alone, as sign-off and flat
timing time each corner, ``cfg_data[16]_reg/CLK``, 4.7 ps later at SS.
The SDC views of each mode, written by the same session, carried the
first pin.

The timing session of ``flow/final.tcl`` now runs one corner a session,
and the SDC of each mode is written from the slow session. On the release
build, run so into a scratch folder, it gave hold +4.8 ps at SS and
+5.1 ps at FF in the top's ``shift``, and +11.3 ps at FF in the slice's
``func`` (sign-off: +11.3 ps), and the ``shift`` SDC names
``cfg_data[16]_reg/CLK``. The port budgets (``make budgets``) read only
the delay values, which did not change.
