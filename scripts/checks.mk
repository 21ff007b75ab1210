# Own checks of what the sign-off command does not measure
