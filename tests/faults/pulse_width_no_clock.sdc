# Deliberate bad input: constraints that create no clock, so the timer has no pulse width check to report.
set_load 10.0 [all_outputs]
