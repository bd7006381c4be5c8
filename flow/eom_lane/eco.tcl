# eom_lane ECO

# No change has been asked for as an ECO yet. An ECO will be a script on the
# routed database that make rebuilds, with any RTL change as a patch in eco/.
