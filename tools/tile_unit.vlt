`verilator_config
// the scan ports are stitched after placement
lint_off -rule UNUSEDSIGNAL -file "*/rtl/sdfec_tile.sv" -match "*'scan_*"
