# bad case for make slice-budgets-test: the committed budgets with rec_out_max 20 ps smaller
set slice_skew_margin 50
array set slice_budget {
    credit_out_max 540
    credit_out_min -20
    frame_in_max 360
    frame_in_min -20
    rec_out_max 470
    rec_out_min -40
    rec_ready_in_max 470
    rec_ready_in_min 10
    reset_max_delay 250
    ring_in_max 2330
    ring_in_min -10
    ring_out_max 2330
    ring_out_min 10
    scan_in_max 2560
    scan_in_min 10
    scan_out_max 2680
    scan_out_min 10
}
