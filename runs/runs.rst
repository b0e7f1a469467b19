.. ============================================================================
.. runs.rst    table of the layout runs
.. ============================================================================

==============
pansharp runs
==============

The table lists every run that decided something, with the stage it
reached. Slack is at the slow corner in func, hold at the fast corner, and
area is the standard-cell area with flops at their scan size. A dash marks a
figure that the stage does not produce.

===================  ========  ==========  =========  =========  ========  ========  =====  ===========
Run                  Commit    Stage       WNS (ns)   TNS (ns)   Hold      Overflow  DRC    Cell area
===================  ========  ==========  =========  =========  ========  ========  =====  ===========
synth-01 (before)    d3dbaf0   synthesis   -          -          -         -         -      1.032 mm2
synth-01 (after)     c5114f3   synthesis   -          -          -         -         -      0.909 mm2
place-01             c5114f3   placement   +0.087     0          -         7         -      1.035 mm2
===================  ========  ==========  =========  =========  ========  ========  =====  ===========

Records: synth-01-enable-muxes.rst, place-01-first-placement.rst.
