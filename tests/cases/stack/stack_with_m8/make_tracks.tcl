make_tracks M1 -x_offset 0 -x_pitch 0.036 -y_offset 0 -y_pitch 0.036
make_tracks M2 -x_offset 0 -x_pitch 0.036 -y_offset 0 -y_pitch 0.036
make_tracks M3 -x_offset 0 -x_pitch 0.036 -y_offset 0 -y_pitch 0.036
make_tracks M4 -x_offset 0 -x_pitch 0.036 -y_offset 0 -y_pitch 0.036
make_tracks M5 -x_offset 0 -x_pitch 0.036 -y_offset 0 -y_pitch 0.036
make_tracks M6 -x_offset 0 -x_pitch 0.036 -y_offset 0 -y_pitch 0.036
make_tracks M7 -x_offset 0 -x_pitch 0.036 -y_offset 0 -y_pitch 0.036
make_tracks M8 -x_offset 0 -x_pitch 0.036 -y_offset 0 -y_pitch 0.036
