`verilator_config
// The engine takes only IFFT_LATENCY from the shared package.
lint_off -rule UNUSEDPARAM -file "*/dursey_pkg.sv"
