# SETTINGS OF THE 160 MHZ SPEED GRADE
# Read after flow/settings.tcl, whose values stand unless they are set again here.
