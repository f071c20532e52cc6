# Forward bank 2 turned to R0, so its pins face the middle gap instead of channel A
/^ *- u_ref_fwd\.u_bank_2\.u_macro /s/ FS / N /
