// Build configuration
`define FME_FILTER_WIDTH 8
