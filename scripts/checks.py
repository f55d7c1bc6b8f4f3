"""The checks that CI runs, in stages; checks of one stage run side by side."""

CHECKS = [
    {"name": "tools", "stage": 0, "timeout": 60, "cmd": "scripts/check_tools.sh"},
    {"name": "model", "stage": 1, "timeout": 600, "cmd": "make -s model-test"},
    {"name": "constraints", "stage": 1, "timeout": 600, "cmd": "make -s constraints-check"},
    {"name": "ifft-selfcheck", "stage": 1, "timeout": 900, "cmd": "make -s ifft-selfcheck"},
    {"name": "top-selfcheck", "stage": 1, "timeout": 1200, "cmd": "make -s top-selfcheck"},
    {"name": "tb-ifft", "stage": 1, "timeout": 600, "cmd": "make -s tb-ifft"},
    {"name": "tb-framer", "stage": 1, "timeout": 900, "cmd": "make -s tb-framer"},
    {"name": "output-selfcheck", "stage": 1, "timeout": 900, "cmd": "make -s output-selfcheck"},
    {"name": "eclk-probe", "stage": 1, "timeout": 600, "cmd": "make -s eclk-probe"},
    {"name": "lint", "stage": 1, "timeout": 600, "cmd": "make -s lint"},
    {"name": "synth", "stage": 1, "timeout": 1500, "cmd": "make -s synth"},
    {"name": "pack", "stage": 2, "timeout": 600, "cmd": "make -s pack"},
    {"name": "front-selfcheck", "stage": 1, "timeout": 900, "cmd": "make -s front-selfcheck"},
    {"name": "back-selfcheck", "stage": 1, "timeout": 900, "cmd": "make -s back-selfcheck"},
    {"name": "tb-cluster", "stage": 1, "timeout": 900, "cmd": "make -s tb-cluster"},
]
