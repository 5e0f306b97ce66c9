# Detailed route of a metal-only ECO

# Cure antennas with metal bridges alone (-bridge_antennas): laypnr's
# default cure may also add diodes or repeaters, which a metal-only change
# must not. The markers go to the file that the ECO script names.
detailed_route -output_drc $eco_markers -verbose 1 -bridge_antennas
