// Sizing shared by both levels

`ifndef CNM_DEFINES_VH
`define CNM_DEFINES_VH

// Group counters per port, within 48 to 80
`define CNM_GROUP_COUNTERS 48

// Scan chains
`define CNM_PORT_SCAN_CHAINS 6
`define CNM_TOP_SCAN_CHAINS 53

`endif
