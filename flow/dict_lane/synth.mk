# Lane synthesis settings

# Keep the lane's units as modules
export SYNTH_MINIMUM_KEEP_SIZE = 500
