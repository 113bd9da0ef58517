# the committed budgets with rec_ready's maximum input delay 20 ps smaller
$1 == "rec_ready_in_max" { $2 = $2 - 20 }
{ print }
