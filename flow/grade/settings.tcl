# Layout settings of the 1.55 GHz grade, read after flow/settings.tcl, whose
# settings stand where these give none
