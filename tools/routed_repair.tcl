# Routed timing repair

# Repair setup and hold on the extracted metal, once flow/eco.tcl has read
# the flow constraints. repair_routed_timing sizes and buffers, routes the
# changed nets, extracts again and undoes a round that brought no gain, so
# that each round is judged on the metal that sign-off reads. The earlier
# setup repair of the ECO timed on estimates and could not tell a bad round.
#
# The flow constraints are rate_a's with scan_en free; rate_b's paths are the
# same paths at a longer period, so a repair in rate_a serves both.
#
# Its setup repair is held to four passes a round: in runs N10 and N12 the
# call printed nothing for 30 and 13 minutes after its fourth pass, with
# eight threads busy, where a whole ECO stage takes about three minutes.
source $::env(REPAIR_SETTINGS_TCL)
repair_routed_timing -rounds $::env(ROUTED_REPAIR_ROUNDS) \
  -repair_args [list -max_passes 4] \
  -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
