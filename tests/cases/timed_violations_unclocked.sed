/ \\u_apb\.write_hold\$_DFFE_PP_ /,/;/ s/\.CLK([^)]*)/.CLK(scan_en)/
