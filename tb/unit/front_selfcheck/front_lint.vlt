`verilator_config
// The front takes only a few constants from the shared package.
lint_off -rule UNUSEDPARAM -file "*/dursey_pkg.sv"
