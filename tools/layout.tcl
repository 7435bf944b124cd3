# repair leaves nets that neighbours could upset alone, since no limit asks for crosstalk and its buffers
# crowd the routes
set_signoff_parts -noise_cures 0
