"""The checks that CI runs, in stages; checks of one stage run side by side."""

CHECKS = [
    {"name": "tools", "stage": 0, "timeout": 60, "cmd": "scripts/check_tools.sh"},
    {"name": "model", "stage": 1, "timeout": 600, "cmd": "make -s model-test"},
]
