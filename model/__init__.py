"""Forssa-HXC reference model"""
