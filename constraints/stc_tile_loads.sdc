# Output loads
# An output drives a channel net of up to 1.5 channel widths or a strip net
# of about 20 um, and one port buffer. The timing views leave this file out,
# since the top adds its own wire and receiver to every arc.
set_load 4 [all_outputs]
