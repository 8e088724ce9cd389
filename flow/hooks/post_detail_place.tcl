# After detailed placement

# Tie the supply pins of the repair buffers
global_connect
