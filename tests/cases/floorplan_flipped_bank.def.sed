# Forward bank 2 turned to MX, so its pins face north into the bank above instead of its own channel
/^ *- u_ref_fwd\.u_bank_2\.u_macro /s/ N / FS /
