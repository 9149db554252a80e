# Options of the LEF abstract

# Keep every shape within 1 um of the edge as drawn and close the rest of each
# busy layer. With the default growth of shapes, a top routed to the abstract
# kept two DRC violations beside pins (tone_i[14], scan_in[15]); without growth
# and without the closed interior the abstract is 77 MB.
set abstract_options {-bloat_factor 0 -edge_detail 1}
