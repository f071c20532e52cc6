# A delay cell in place of the scan_in[0] port buffer
/^ *- scan_in_buffer_0 /s/ sg13g2_buf_2 / sg13g2_dlygate4sd3_1 /
