`verilator_config
lint_off -rule UNUSEDSIGNAL -file "*/tbm_engine.sv" -match "*'table_rd'[63:61]*"
lint_off -rule UNUSEDSIGNAL -file "*/tbm_engine.sv" -match "*'signature_rd'[63:33]*"
