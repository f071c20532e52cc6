/ \\u_apb\.write_hold\$_DFFE_PP_ /,/;/ s/\.SCD([^)]*)/.SCD(scan_data_open)/
