# Top engineering changes
