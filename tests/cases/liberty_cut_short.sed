# Cut a timing model off in the middle of its cell
/pin("rst_n")/,$d
