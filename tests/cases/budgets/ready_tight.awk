# the committed budgets with rec_ready's maximum input delay 100 ps smaller, more than the
# ready input's late margin on any routed top so far (12 to 55 ps)
$1 == "rec_ready_in_max" { $2 = $2 - 100 }
{ print }
