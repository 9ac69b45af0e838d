# SCAN ENABLE DURING GLOBAL PLACEMENT
# The port buffer of scan_en drives every scan flop and clock gate, and the timing-driven placer's
# repair stops on it (RSZ-2008, wire step options empty). The net is held constant for this step only,
# so that the placer skips it, and the resizer buffers it after placement when the flow leaves it free.
set_case_analysis 0 [get_ports scan_en]
