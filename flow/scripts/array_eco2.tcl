# Second ECO round of the top: the first round's script (array_eco.tcl), run on the first
# round's routed database. The first round repaired setup, hold and slew while timing the
# nets that it changed without wires (EST-0027). After its routing and extraction, sign-off
# run 3 still found setup -103.8 ps through one of its own repair buffers (a BUFx2 driving
# a 31 fF wire into the score registers), hold -12.9 ps at FF on three scan-in pins and 35
# slew misses. A second round sees all those nets extracted.
# The first round's database and file names are mapped to the second round's, so that the
# first round's stage keeps its script and does not run again.
set file [open flow/scripts/array_eco.tcl]
set script [read $file]
close $file
eval [string map {8_route.odb 9_eco.odb 9_eco 9_eco2 array_eco.tcl array_eco2.tcl} $script]
