# ECO EDITS
# None so far. The stage repairs timing on the routed engine and routes
# the touched nets again.
