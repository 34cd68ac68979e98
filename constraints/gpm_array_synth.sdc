# GPM search array, constraints for synthesis of the layout with spare cells

# The functional constraints with the port margins of the layout flow, so that
# synthesis builds the port paths for the neighbours' latency and the window
source [file join [file dirname [file normalize [info script]]] gpm_array_func.sdc]
source [file join [file dirname [file normalize [info script]]] gpm_array_flow_ports.sdc]
