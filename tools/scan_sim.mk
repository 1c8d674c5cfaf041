# Simulator of the scan shift test

SCAN_SIM = poppy sim --threads 1 --build-threads 2
SCAN_SIM_TOP = --top
