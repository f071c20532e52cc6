# Move the west stack's lowest bank 5 um west, so that its east halo edge comes 2 um from a strap
s/\(- u_ref_fwd\.u_bank_0\.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( \)90160 /\185160 /
