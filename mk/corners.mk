# EXTRACTION SCALE BY CORNER
# The kit calibrates one OpenRCX rule set. Its uncalibrated min and max sets lie about 10% (coupling) to 15% (area)
# from nominal, so the slow and fast SPEF scale all capacitance by 12%, as sign-off does. Resistance stays nominal.
# The views (mk/abstract.mk) and the ECO stage's extraction (flow/eco.tcl, which reads them from the environment)
# use these values.
export CAP_SCALE_slow = 1.12
export CAP_SCALE_typ = 1.0
export CAP_SCALE_fast = 0.88
