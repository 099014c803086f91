# Own physical checks and flat timing
