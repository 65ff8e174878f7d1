# ECO
