`verilator_config

// reserved frame bits, cache, prot and qos are not used by the slice
lint_off -rule UNUSEDSIGNAL -file "*/rtl/slice/tbm_frame_decoder.sv" -match "*frame_data*"

// scan ports are stitched after placement
lint_off -rule UNUSEDSIGNAL -file "*/rtl/slice/tbm_slice.sv" -match "*scan_in*"

// reserved record bits are zero and not stored
lint_off -rule UNUSEDSIGNAL -file "*/rtl/slice/tbm_record_builder.sv" -match "*engine_rec_data*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/slice/tbm_record_builder.sv" -match "*buffer_read_high*"

// microcode words are 28 bits
lint_off -rule UNUSEDSIGNAL -file "*/rtl/slice/tbm_slice_regs.sv" -match "*reg_wdata*"

// the table and signature macros are 64 bits wide, wider than the fields kept in them
lint_off -rule UNUSEDSIGNAL -file "*/rtl/slice/tbm_engine.sv" -match "*table_rd*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/slice/tbm_engine.sv" -match "*signature_rd*"
