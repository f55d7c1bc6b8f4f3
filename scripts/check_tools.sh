#!/bin/sh
# Every tool the checks use must be present
status=0
for tool in yosys nextpnr-ecp5 ecppack verilator iverilog vvp python3 make; do
  if command -v "$tool" >/dev/null 2>&1; then
    echo "found $tool: $(command -v "$tool")"
  else
    echo "missing tool: $tool"
    status=1
  fi
done
python3 -c "import numpy, pytest; print('numpy', numpy.__version__, 'pytest', pytest.__version__)" || status=1
exit $status
