# Routing tracks on the cells' grid

# Sites are 0.48 um wide and rows nine 0.42 um steps high, and both start on
# these grids from the die's origin, so every cell pin meets a track in each
# direction. The platform's own pitches (0.42 across on Metal2 and Metal4, 0.48
# up on Metal1 and Metal3) miss the pins and slow the router down. Metal5 is
# made here as the platform has it and replaced by the rules.
make_tracks Metal1 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0.0 -x_pitch 3.48 -y_offset 0.0 -y_pitch 0.48
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
