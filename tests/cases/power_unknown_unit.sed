0,/^gen_lane\[0\]\.u_lane\.u_cordic_vec\./s//gen_lane[0].u_lane.u_cordic_spare./
