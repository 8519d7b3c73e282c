# Routing and finishing settings

# Final report
# The flow's own IR-drop analysis would feed the grid over every top strap.
# The sign-off run measures the drop from the bump positions instead, so
# the flow's analysis is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
