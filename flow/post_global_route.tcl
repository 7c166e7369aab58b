# After global routing

# Antennas with a margin below the ratios
repair_antennas -ratio_margin $::env(NCM_ANTENNA_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
