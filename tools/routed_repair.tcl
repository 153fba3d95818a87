# Setup and hold repair of the routed database by laypnr, sourced by
# flow/eco.tcl once the routed metal is extracted and the flow constraints are
# read. repair_routed_timing times on extracted parasitics, sizes and buffers,
# routes the changed nets, extracts again and undoes a round that did not pay,
# so that each round is judged on the metal that sign-off reads. The earlier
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
