# One register of the forward interpolator placed in the south-west band, under u_cur_left
s/^\(    - u_interp_fwd.main_1\\\[100\\\]\$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( \)[0-9]* [0-9]*\( ) N ;\)/\1500000 200000\2/
