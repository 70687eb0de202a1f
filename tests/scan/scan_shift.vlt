`verilator_config

// Verilate the slice once for its eight instances; the flat top took over 40 minutes to verilate
hier_block -module "mud_slice"
