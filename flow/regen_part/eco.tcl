# Partition engineering changes
