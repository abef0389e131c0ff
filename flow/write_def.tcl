write_def $stage_out
