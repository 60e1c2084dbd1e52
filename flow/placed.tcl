# Supply pins of the placed design

# Join the supply pins of the buffers that placement added
global_connect
