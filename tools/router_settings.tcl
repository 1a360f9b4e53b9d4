# router settings, sourced by every layout stage once the design is loaded

# No repair buffers against crosstalk: no limit of the design asks for them,
# and they cost thousands of cells at the top.
set_signoff_parts -noise_cures 0
