# ===========================================================================
# pnr.mk : place-and-route command for the layout stages
# ===========================================================================

# The flow's routed repair and wiring trace call procedures that the hooks
# give in the router's own commands.
PNR_HOOKS := tools/pnr_hooks.tcl
PNR        = PNR_HOOKS=$(PNR_HOOKS) laypnr -exit
