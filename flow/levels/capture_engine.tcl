# Capture engine: the values of flow/settings.tcl stand as they are
