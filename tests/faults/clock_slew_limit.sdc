# Deliberate bad input: the project constraints with a clock-path transition limit that no tree can meet.
source [file join [file dirname [info script]] .. .. constraints petrolina_vbi.sdc]
set_max_transition 0.01 -clock_path [all_clocks]
