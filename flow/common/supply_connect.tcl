# Buffers and resized cells from repair arrive without supply connections.
global_connect
